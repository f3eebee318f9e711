# cfr_stage: the stage block of irbis_cfr_g4

export FLOW_SETTINGS := flow/levels/cfr_stage.tcl

# The router's and the repairs' results depend on the thread count, so the level always runs on six
# threads, as its sign-off runs did
override THREADS := 6

# Take none of the top's settings along when the top's build asks for the block
export SYNTH_BLOCKS :=
export SYNTH_BLOCK_LIBS :=
ECO_LEVEL_TIMING :=
BLOCK_SIGNOFF_REPORT :=
BLOCK_SIGNOFF_FIGURES :=
DROP_LIMITS :=
unexport ECO_LEVEL_TIMING BLOCK_SIGNOFF_REPORT BLOCK_SIGNOFF_FIGURES DROP_LIMITS
FLOORPLAN_SCRIPT := flow/cfr_stage/floorplan.tcl
POWER_SCRIPT := flow/cfr_stage/power.tcl
PLACE_SCRIPT := flow/cfr_stage/place.tcl
FINISH_SCRIPT := flow/cfr_stage/finish.tcl

include flow/levels/cfr_stage_views.mk
