# Grade of the block
#
# The 1-bin grade runs each lane at 1 bin per cycle and builds into build/. The wide grade
# runs it at 2 (make GRADE=wide ...), reads rtl/mud_pkg_wide.sv in place of rtl/mud_pkg.sv
# through its own design files and sign-off configurations, and builds into build/wide/.
# The 150 MHz grade (make GRADE=fast ...) is revision 2 of the wide grade at 6.666 ns: it reads
# rtl/mud_pkg_fast.sv, the top's files with the lane-enable patch applied in build/fast/src,
# and constraints of its own, and builds into build/fast/.

GRADE ?= 1bin
export GRADE

ifeq ($(GRADE),1bin)
GRADE_SUFFIX :=
BUILD_ROOT := build
else ifeq ($(GRADE),wide)
GRADE_SUFFIX := _wide
BUILD_ROOT := build/wide
else ifeq ($(GRADE),fast)
GRADE_SUFFIX := _fast
BUILD_ROOT := build/fast
else
$(error GRADE is 1bin, wide or fast, not $(GRADE))
endif

LANE_NAME := mud_lane$(GRADE_SUFFIX)
TOP_NAME := mud_top$(GRADE_SUFFIX)

# Constraints: the 150 MHz grade has its own, the other two share theirs
CONSTRAINTS_DIR := constraints$(if $(filter fast,$(GRADE)),/fast)

# Grades of 2 bins per cycle share the lane's floorplan settings
WIDE_LANE := $(if $(filter wide fast,$(GRADE)),1)

# An ECO of the wide grade's top (make GRADE=wide ECO=lane_enable ...) builds into a folder of
# its own from the grade's routed top. The lanes, and the frozen top that the ECO starts from,
# stay in the grade's folder, GRADE_ROOT.
ECO ?=
export ECO
GRADE_ROOT := $(BUILD_ROOT)
ifeq ($(ECO),)
else ifeq ($(GRADE)-$(ECO),wide-lane_enable)
BUILD_ROOT := $(GRADE_ROOT)/mud_top_eco
TOP_NAME := mud_top_wide_eco
else
$(error ECO=$(ECO) is not an ECO of the $(GRADE) grade)
endif
