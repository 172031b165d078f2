ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# masks of the changed top against release 1.4
MASKS_GDS ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/final/pcl_top.gds
MASKS_REFERENCE ?= $(ECO_CHECKS_ROOT)/build/pcl_top/final/pcl_top.gds
MASKS_REPORT ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/checks/masks.txt
MASKS_ALLOWED ?= M1 M2 M3 M4 V1 V2 V3
MASKS_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: checks-masks checks-eco-spares

checks-masks:
	$(PYTHON) $(ECO_CHECKS_ROOT)/checks/masks.py --gds $(abspath $(MASKS_GDS)) \
		--reference $(abspath $(MASKS_REFERENCE)) --allowed $(MASKS_ALLOWED) --layers $(MASKS_LAYERS) \
		--report $(abspath $(MASKS_REPORT))

# spare clusters and ID of the changed top, against the change's own record and ID
# The limits and LEF files are those of checks-spares, so tools/checks.mk must be included first.
CHECKS_ECO_DEF ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/final/pcl_top.def
CHECKS_ECO_SPARES ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/reports/asap7/pcl_top/base/eco_spares.tsv
CHECKS_ECO_ID ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/reports/asap7/pcl_top/base/eco_id.txt
CHECKS_ECO_REPORT ?= $(ECO_CHECKS_ROOT)/build/pcl_top_eco/checks/spares_pcl_top.txt

checks-eco-spares:
	$(PYTHON) $(ECO_CHECKS_ROOT)/checks/spares.py --def $(abspath $(CHECKS_ECO_DEF)) --design pcl_top \
		--record $(abspath $(CHECKS_ECO_SPARES)) --halo $(CHECKS_TOP_HALO_UM) --between-columns \
		$(foreach prefix,$(CHECKS_SPARE_NEAR_PREFIXES),--near $(prefix) $(CHECKS_SPARE_NEAR_UM) $(CHECKS_SPARE_NEAR_COUNT)) \
		--id --id-file $(abspath $(CHECKS_ECO_ID)) $(CHECKS_SPARE_SETTINGS) --report $(abspath $(CHECKS_ECO_REPORT))
