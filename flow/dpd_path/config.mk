# dpd_path flow settings

DESIGN := dpd_path
DESIGN_JSON := designs/dpd_path.json
SDC_FILES := constraints/dpd_path.func.sdc
STAGES := floorplan pins pdn place

# Synthesis
SYNTH_VT := L
SYNTH_BLACKBOXES :=
MACRO_LIBS :=
MACRO_LEFS :=
MACRO_SLOW_LIBS :=
MACRO_FAST_LIBS :=

# Floorplan: 100 rows of 0.27 um, cells at 58% of the core
DIE_ROWS := 100
CORE_MARGIN_ROWS := 2
CORE_MARGIN_X_UM := 1.08
CORE_UTILIZATION := 58

# Pins: band lanes from north to south, in percent of the height
LANE_PCT := 40 30 30

# Placement
PLACE_DENSITY_MARGIN := 0.12
SCAN_CHAINS := 4
SCAN_COLUMN_UM := 2.0
