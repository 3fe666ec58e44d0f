export DESIGN_NAME = lane_east
include $(REPO_ROOT)/flow/lane.mk
