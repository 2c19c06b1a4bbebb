# Hand-off views of the release
#
# Release 1.4 hands off the ECO's top in place of release 1.3's. views.mk is read here with
# the top's final database and GDS set to the ECO's, and both are set back afterwards for the
# top's own stages. The typ and fast sessions name the database in their recipes, so those
# targets keep the ECO's as a value of their own. Release 1.3's views stay buildable with
#   make handoff HANDOFF_RELEASE=1.3 HANDOFF=build/handoff-1.3

HANDOFF_RELEASE ?= 1.4

ifeq ($(HANDOFF_RELEASE),1.3)
include flow/views.mk
else
RELEASE_1_3_FINAL := $(TOP_FINAL)
RELEASE_1_3_GDS := $(TOP_GDS)
TOP_FINAL := $(ECO_FINAL)
TOP_GDS := $(ECO_GDS)
include flow/views.mk
$(HANDOFF)/$(TOP)/$(TOP)_typ.sdc $(HANDOFF)/$(TOP)/$(TOP)_fast.sdc: TOP_FINAL := $(ECO_FINAL)
TOP_FINAL := $(RELEASE_1_3_FINAL)
TOP_GDS := $(RELEASE_1_3_GDS)
endif
