include $(REPO_ROOT)/flow/asap7.mk

export DESIGN_NICKNAME = $(DESIGN_NAME)
export VERILOG_FILES = $(REPO_ROOT)/rtl/calmar_pkg.sv \
                       $(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(REPO_ROOT)/$(LANE_RTL)/*.sv))
export SDC_FILE = $(REPO_ROOT)/$(LANE_FLOW_SDC)
