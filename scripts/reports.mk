# PROJECT REPORTS
# Clock insertion and skew, the Gray pointer buses, the SLVT share, the
# top's utilization and flat timing, none of which the sign-off measures.
# Each runs on a level's final layout and SPEF unless its variables name
# others. An empty PORT_REPORT_SPEF times a placed database on the
# placement estimate instead.
REPORT_CORNERS = slow typical fast
SLVT_MAX_PCT = 32
TOP_UTILIZATION_PCT = $(shell sed -n 's/^export TOP_UTILIZATION *= *//p' flow/kaslo_rda/config.mk)

PORT_REPORT_DB ?= $(firstword $(wildcard $(PORT)/final/final.odb $(PORT)/final/final.def) $(PORT)/final/final.odb)
PORT_REPORT_DEF ?= $(PORT)/final/final.def
PORT_REPORT_SPEF ?= $(PORT)/final/final.spef
PORT_REPORT_NETLIST ?= $(PORT)/final/final.v
TOP_REPORT_DEF ?= $(TOP)/final/final.def
TOP_REPORT_SPEF ?= $(TOP)/final/final.spef
TOP_REPORT_NETLIST ?= $(TOP)/final/final.v
PARTITION_REPORT_SDC_DIR ?= constraints
TOP_UTILIZATION_DEF ?= $(TOP)/floorplan/floorplan.def
TOP_UTILIZATION_PARTITION_DEF ?= $(PORT)/place/placed.def
PORT_REPORTS ?= $(PORT)/reports
TOP_REPORTS ?= $(TOP)/reports
PORT_REPORT_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
REPORT_LEFS = $(PORT_REPORT_LEFS) $(PORT)/abstract/rda_port.lef

# An input that is missing stops the target with the variable that names it.
need = @test -n "$(2)" -a -f "$(2)" || { echo "$@: no $(3) '$(2)'; build it or set $(1)"; exit 1; }

# One session a corner, the log kept and its items shown; fails if any
# corner failed.
each_corner = @mkdir -p $(3); failed=0; \
  for corner in $(REPORT_CORNERS); do \
    env CORNER=$$corner $(2) $(PNR) $(1) > $(3)/$(4)_$$corner.log 2>&1 || failed=1; \
    grep -E '^(PASS|FAIL|Error)|^\[ERROR|report:|timing:|constraints:' $(3)/$(4)_$$corner.log; \
  done; test $$failed -eq 0

FLAT_ENV = DESIGN_NAME=kaslo_rda TOP_NETLIST=$(TOP_REPORT_NETLIST) TOP_SPEF=$(TOP_REPORT_SPEF) \
  PARTITION_NETLIST=$(PORT_REPORT_NETLIST) PARTITION_SPEF=$(PORT_REPORT_SPEF) PARTITION_INSTANCES="u_port*" \
  EXTRA_LEFS=$(SRAM_LEF) EXTRA_LIBS=$(SRAM_LIB) SDC_DIR=constraints PARTITION_SDC_DIR=$(PARTITION_REPORT_SDC_DIR)

.PHONY: clock-report-rda_port clock-report-kaslo_rda gray-report-rda_port gray-report-kaslo_rda \
  vt-share-rda_port vt-share-kaslo_rda \
  utilization-kaslo_rda flat-timing reports-rda_port reports-kaslo_rda reports

# CLOCK TREES
clock-report-rda_port:
	$(call need,PORT_REPORT_DB,$(PORT_REPORT_DB),final database of the partition)
	$(call each_corner,scripts/clock_report.tcl,DESIGN_NAME=rda_port LEVEL_DB=$(PORT_REPORT_DB) \
	  LEVEL_SPEF=$(PORT_REPORT_SPEF),$(PORT_REPORTS),clock)

# The block's skew and the partitions' registers are seen only flat.
clock-report-kaslo_rda:
	$(call need,TOP_REPORT_NETLIST,$(TOP_REPORT_NETLIST),final netlist of the top)
	$(call need,TOP_REPORT_SPEF,$(TOP_REPORT_SPEF),SPEF of the top)
	$(call need,PORT_REPORT_NETLIST,$(PORT_REPORT_NETLIST),final netlist of the partition)
	$(call need,PORT_REPORT_SPEF,$(PORT_REPORT_SPEF),SPEF of the partition)
	$(call each_corner,scripts/clock_report.tcl,$(FLAT_ENV) MODES=func,$(TOP_REPORTS),clock)

# GRAY POINTERS
gray-report-rda_port:
	$(call need,PORT_REPORT_DB,$(PORT_REPORT_DB),final database of the partition)
	$(call each_corner,scripts/gray_report.tcl,DESIGN_NAME=rda_port LEVEL_DB=$(PORT_REPORT_DB) \
	  LEVEL_SPEF=$(PORT_REPORT_SPEF),$(PORT_REPORTS),gray)

# Every partition instance's buses, flat, with the lane clocks' top buffers.
gray-report-kaslo_rda:
	$(call need,TOP_REPORT_NETLIST,$(TOP_REPORT_NETLIST),final netlist of the top)
	$(call need,TOP_REPORT_SPEF,$(TOP_REPORT_SPEF),SPEF of the top)
	$(call need,PORT_REPORT_NETLIST,$(PORT_REPORT_NETLIST),final netlist of the partition)
	$(call need,PORT_REPORT_SPEF,$(PORT_REPORT_SPEF),SPEF of the partition)
	$(call each_corner,scripts/gray_report.tcl,$(FLAT_ENV) MODES=func,$(TOP_REPORTS),gray)

# THRESHOLD FLAVOURS AND UTILIZATION
# The partition's utilization at the floorplan is held by the floorplan
# check. The top's counts both levels' cells and the SRAMs, on the
# partition's placement that sized it.
vt-share-rda_port:
	$(call need,PORT_REPORT_DEF,$(PORT_REPORT_DEF),final DEF of the partition)
	python3 scripts/vt_share.py --def $(PORT_REPORT_DEF) --lef $(PORT_REPORT_LEFS) --slvt-max $(SLVT_MAX_PCT)

vt-share-kaslo_rda:
	$(call need,TOP_REPORT_DEF,$(TOP_REPORT_DEF),final DEF of the top)
	python3 scripts/vt_share.py --def $(TOP_REPORT_DEF) --lef $(REPORT_LEFS) --slvt-max $(SLVT_MAX_PCT)

utilization-kaslo_rda:
	$(call need,TOP_UTILIZATION_DEF,$(TOP_UTILIZATION_DEF),floorplan DEF of the top)
	$(call need,TOP_UTILIZATION_PARTITION_DEF,$(TOP_UTILIZATION_PARTITION_DEF),placed DEF of the partition)
	python3 scripts/vt_share.py --def $(TOP_UTILIZATION_DEF) --partition-def $(TOP_UTILIZATION_PARTITION_DEF) \
	  --lef $(REPORT_LEFS) --utilization $(TOP_UTILIZATION_PCT)

# FLAT TIMING
# The top's netlist with every partition's netlist and parasitics, both
# modes in each corner's session.
flat-timing:
	$(call need,TOP_REPORT_NETLIST,$(TOP_REPORT_NETLIST),final netlist of the top)
	$(call need,TOP_REPORT_SPEF,$(TOP_REPORT_SPEF),SPEF of the top)
	$(call need,PORT_REPORT_NETLIST,$(PORT_REPORT_NETLIST),final netlist of the partition)
	$(call need,PORT_REPORT_SPEF,$(PORT_REPORT_SPEF),SPEF of the partition)
	$(call each_corner,scripts/flat_timing.tcl,$(FLAT_ENV) MODES="func shift" REPORTS_DIR=$(TOP_REPORTS),$(TOP_REPORTS),flat)

reports-rda_port: clock-report-rda_port gray-report-rda_port vt-share-rda_port
reports-kaslo_rda: clock-report-kaslo_rda gray-report-kaslo_rda vt-share-kaslo_rda utilization-kaslo_rda flat-timing
reports: reports-rda_port reports-kaslo_rda

# CONGESTION MAP
# The global router's congestion report over the routed top's die, for the
# documents (doc/images/kaslo_rda_congestion.png is written by this target).
TOP_CONGESTION_IMAGE = doc/images/kaslo_rda_congestion.png
.PHONY: congestion-kaslo_rda
congestion-kaslo_rda: route-kaslo_rda
	python3 scripts/congestion_map.py --report $(firstword $(wildcard $(TOP)/groute/congestion.rpt) $(TOP)/groute/congestion_first.rpt) \
	  --def $(TOP)/route/routed.def --png $(TOP_CONGESTION_IMAGE)
