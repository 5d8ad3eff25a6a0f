#!/usr/bin/env python3
# ====================================================================
# stale_macro.py
# Copy of a netlist, GDS or view with a withdrawn macro
# ====================================================================

import re
import sys

CURRENT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
STALE   = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def main(source, target):
    if source.endswith(".gds"):
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(source)
        cell = layout.cell(CURRENT)
        if cell is None:
            sys.exit("stale_macro: no cell %s in %s" % (CURRENT, source))
        cell.name = STALE
        layout.write(target)
        return
    text = open(source).read()
    if source.endswith((".lef", ".lib")):
        # A view that still names the old macro
        note = "# " + STALE if source.endswith(".lef") else "/* " + STALE + " */"
        stale = re.sub(r"^(\s*(MACRO|cell\s*\().*)$", r"\1\n" + note, text, count=1, flags=re.M)
    else:
        stale = re.sub(r"^(\s*)" + CURRENT + r"(\s)", r"\1" + STALE + r"\2", text, count=1, flags=re.M)
    if stale == text:
        sys.exit("stale_macro: nothing to change in %s" % source)
    open(target, "w").write(stale)


if __name__ == "__main__":
    main(*sys.argv[1:3])
