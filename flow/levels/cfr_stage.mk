# cfr_stage: the stage block of irbis_cfr_g4

export FLOW_SETTINGS := flow/levels/cfr_stage.tcl
FLOORPLAN_SCRIPT := flow/cfr_stage/floorplan.tcl
POWER_SCRIPT := flow/cfr_stage/power.tcl
PLACE_SCRIPT := flow/cfr_stage/place.tcl
FINISH_SCRIPT := flow/cfr_stage/finish.tcl

include flow/levels/cfr_stage_views.mk
