# Grade of the block
#
# The released grade runs each lane at 1 bin per cycle and builds into build/. The wide grade
# runs it at 2 (make GRADE=wide ...), reads rtl/mud_pkg_wide.sv in place of rtl/mud_pkg.sv
# through its own design files and sign-off configurations, and builds into build/wide/.

GRADE ?= released
export GRADE

ifeq ($(GRADE),released)
GRADE_SUFFIX :=
BUILD_ROOT := build
else ifeq ($(GRADE),wide)
GRADE_SUFFIX := _wide
BUILD_ROOT := build/wide
else
$(error GRADE is released or wide, not $(GRADE))
endif

LANE_NAME := mud_lane$(GRADE_SUFFIX)
TOP_NAME := mud_top$(GRADE_SUFFIX)
