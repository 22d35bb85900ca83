# dpd_path clock tree and routing settings

LATE_STAGES := cts grt drt eco final

# Clock nets on M4 and above
MIN_CLOCK_LAYER := M4
# Hold margin of the repairs, for routing and for the top's use of the views
HOLD_MARGIN_PS := 10
# Share of each layer's tracks that global routing leaves free
ROUTE_ADJUSTMENT := 0.25
# Threads of the stages after placement, fixed so that runs repeat exactly
LAYOUT_THREADS := 8

# Layouts merged into the GDS: the cells' only
MACRO_GDS :=
GDS_ALLOW_EMPTY :=

# Hold repair in scan shift on the routed database, in the eco stage
SHIFT_SDC := constraints/dpd_path.shift.sdc
ECO_HOLD_MARGIN_PS := 10
