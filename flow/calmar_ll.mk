include $(REPO_ROOT)/flow/asap7.mk

export DESIGN_NAME = calmar_ll
export DESIGN_NICKNAME = calmar_ll
export VERILOG_FILES = $(REPO_ROOT)/rtl/calmar_pkg.sv \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/$(LANE_RTL)/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/$(TOP_RTL)/*.sv))
export SDC_FILE = $(REPO_ROOT)/$(TOP_FLOW_SDC)

# the partitions are hardened on their own, the SRAMs come from the platform
export SYNTH_BLACKBOXES = lane_east lane_north
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# Register arrays, vectors and equal registers keep their RTL names and flops.
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/tcl/synth_registers.tcl
