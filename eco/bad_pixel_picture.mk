# ====================================================================
# bad_pixel_picture.mk
# Picture of the bad-pixel ECO's spare cells
# ====================================================================

BAD_PICTURE = $(BAD_HOME)/pictures/bad_pixel_change.png

# PICTURE_RUN gets no default of its own, because the unit pictures
# of every release read it too
BAD_PICTURE_RUN = $(or $(PICTURE_RUN),the ECO stage)

bad-picture: $(BAD_RESULTS)/6_final.odb
	mkdir -p $(dir $(BAD_PICTURE))
	$(PYTHON_KLAYOUT) flow/eco_spare_picture.py --def $(BAD_RESULTS)/6_final.def \
	  --cells $(BAD_REPORTS)/eco_cells.tsv --nets $(BAD_REPORTS)/eco_nets.tsv --lefs "$(CHECK_LEFS)" \
	  --title "Release 1.5 bad-pixel ECO on the release 1.4 spare-cell base, $(BAD_PICTURE_RUN)" \
	  --output $(BAD_PICTURE)

.PHONY: bad-picture
