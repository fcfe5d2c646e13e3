# LAYOUT PICTURE
# make picture RUN=19 writes runs/layout-19.png and the small copy for the
# README. Without RUN the pictures stay in the work folder.
PICTURE_DB ?= build/gcr/$(VARIANT)/results/ihp-sg13g2/gcr_top/base/6_final.odb
PICTURE_OUT ?= $(if $(RUN),runs/layout-$(RUN),build/gcr/$(VARIANT)/layout)
# The reduced revision has given the strip away, so none is drawn.
STRIP_UM ?= $(if $(filter reduced,$(VARIANT)),0,243.14)

.PHONY: picture

# KLayout needs the offscreen Qt platform for its fonts in a session without a display.
picture:
	mkdir -p $(dir $(PICTURE_OUT))
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_picture.py \
	  -rd input=$(PICTURE_DB) -rd output=$(PICTURE_OUT).png -rd small=$(PICTURE_OUT)-small.png \
	  -rd run=$(RUN) -rd strip=$(STRIP_UM)
