# Revision 4 is made on revision 3's routed layout by metal and via layers
# alone, so it keeps revision 3's settings. Its build folder holds the
# synthesized netlist of its RTL, the change mapped into spare cell types and
# the layout after the change.
include $(dir $(lastword $(MAKEFILE_LIST)))rev3.mk

REV4_BUILD ?= $(PROJECT_DIR)/build/rev4
export BUILD_DIR := $(REV4_BUILD)

SIGNOFF_CONFIG = signoff/edch_sic_mo.toml

# the pool is revision 3's; revision 4 only uses it
SPARE_POOL_TCL =
