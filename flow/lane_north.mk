export DESIGN_NAME = lane_north
include $(REPO_ROOT)/flow/lane.mk
