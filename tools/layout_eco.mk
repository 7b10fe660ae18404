# Router options for the timing ECO (laypnr); included by flow/backend.mk

# laypnr's hold repair also buffers ends that already meet the hold margin, to
# keep some in hand for coupling and variation. On the routed layout of
# faecf5d that added 2,420 buffers, 2,202 of them on scan inputs, for 10 ends
# under the margin, while the corners, the 8 ps uncertainty and the 10 ps
# margin already cover what it keeps in hand. -hold_missed_only repairs the
# ends under the margin alone.
ECO_HOLD_TOOL_ARGS := -hold_missed_only
LAYOUT_TOOL_VARIABLES += ECO_HOLD_TOOL_ARGS="$(ECO_HOLD_TOOL_ARGS)"

# laypnr's setup repair takes back a step that costs more area than it gains
# at its default price of the period; on the ECO of the layout with free
# window allocation it stopped 7 ps short after routing with room left in the
# core (RSZ-9933). A higher price lets the ECO's repair finish.
ECO_SETUP_OPT_CONFIG := -area_per_period 20
LAYOUT_TOOL_VARIABLES += ECO_SETUP_OPT_CONFIG="$(ECO_SETUP_OPT_CONFIG)"
