export DESIGN_NAME     = qam_tile
export DESIGN_NICKNAME = qam_tile

include $(PROJECT_DIR)/flow/common.mk
include $(PROJECT_DIR)/flow/qam_tile/floorplan.mk
include $(PROJECT_DIR)/flow/qam_tile/place.mk
include $(PROJECT_DIR)/flow/qam_tile/route.mk
