# 900 MHz grade: the sources of both revisions
#
# Each revision's grade sources are its release 1.2 sources with the grade's
# own patch applied last, so that releases 1.0 to 1.2 still build from this
# tree. Included after eco/release12.mk.

GRADE900_DIR := build/grade900
GRADE900F_DIR := build/grade900f
GRADE900_PATCHES := $(R12_PATCHES) $(wildcard eco/grade900.patch)
GRADE900F_PATCHES := $(R12F_PATCHES) $(wildcard eco/grade900_final.patch)

.PHONY: grade900-src grade900f-src

grade900-src:
	$(call apply_patches,$(GRADE900_DIR),$(GRADE900_PATCHES))

grade900f-src:
	$(call apply_patches,$(GRADE900F_DIR),$(GRADE900F_PATCHES))
