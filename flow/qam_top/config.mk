export DESIGN_NAME     = qam_top
export DESIGN_NICKNAME = qam_top

include $(PROJECT_DIR)/flow/common.mk
include $(PROJECT_DIR)/flow/qam_top/floorplan.mk
include $(PROJECT_DIR)/flow/qam_top/place.mk
include $(PROJECT_DIR)/flow/qam_top/route.mk
