# stilbite_dpd clock tree and routing settings

LATE_STAGES := cts hold grt hold_grt drt eco eco_route final

# Clock nets on M6 and M7, the top's lowest-resistance layers, which the
# spine must take over the strips anyway
MIN_CLOCK_LAYER := M6
# Hold margin of the repairs
HOLD_MARGIN_PS := 10
# Share of each layer's tracks that global routing leaves free. At 0.25 the
# memories' pin fields in the capture and Gram channels overflowed M3 (374
# of overflow on the hold database), at 0.15 they left 13 but the repair
# after global route stopped on a broken edge count (GRT-0228, usage 65535).
ROUTE_ADJUSTMENT := 0.2
# Threads of the stages after placement, fixed so that runs repeat exactly
LAYOUT_THREADS := 8

# Layouts merged into the GDS: the routed partition's. The memories of the kit
# have no layout of their own, so their cells stay empty.
MACRO_GDS := build/flow/dpd_path/final.gds
GDS_ALLOW_EMPTY := fake.*

# The partition's register latencies behind its clock pin, from its final stage
PARTITION_LATENCY_FILE := build/flow/dpd_path/reports/final_latency.txt

# Tap buffers stand this far east of the spine buffer in their channel
CLOCK_TAP_OFFSET_UM := 4.0

# Lead of the strips' registers on the top's at balancing
STRIP_CLOCK_LEAD_PS := 15

# Loads of the clock root farther than this go on the nearest trunk net
CLOCK_ROOT_REACH_UM := 60

# Slew, capacitance and hold repair on the routed database, in the eco stage,
# under the shift constraints with the divider gates free (eco.tcl)
SHIFT_SDC := constraints/stilbite_dpd.shift.sdc
ECO_HOLD_MARGIN_PS := 10
# Margins of the slew and capacitance repair, in percent of the limits. The
# repair reads the fast corner, whose transitions are shorter than the slow
# corner's that sign-off judges too.
ECO_SLEW_MARGIN_PCT := 35
ECO_CAP_MARGIN_PCT := 20
