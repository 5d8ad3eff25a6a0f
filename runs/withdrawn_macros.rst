.. ====================================================================
.. withdrawn_macros.rst
.. Link test with a withdrawn memory
.. ====================================================================

==========================================
Run withdrawn_macros: stale memory link
==========================================

1. Result
=========

The build takes exactly three memories from the PDK, by explicit LEF,
Liberty and GDS lists in the layout settings: the single-port 256x64,
the single-port 512x32 and the two-port 256x32. A stale instance of a
withdrawn memory therefore stops both synthesis and the layout link,
even though the PDK still ships the withdrawn views.

Table 1 gives the two cases that were run on copies in the build
folder. The tool lines stand with the tool files.

==============================  =================================  ============================
Case                            Stale instance                     Outcome
==============================  =================================  ============================
Synthesis of the RTL            FIFO wrapper on 2P_512x32           Stops at the wrapper, exit 2
Link of the netlist in layout   u_ram_low on 2P_1024x32             Stops at the master, exit 1
Synthesis of the RTL as built   none                                Netlist written, exit 0
==============================  =================================  ============================

2. Not checked
==============

The GDS merge was not run with a stale instance. It takes the same
explicit GDS list, but the stage is reached only after a link, which
already fails.
