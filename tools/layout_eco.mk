# Router options for the timing ECO (laypnr); included by flow/backend.mk

# laypnr's hold repair also buffers ends that already meet the hold margin, to
# keep some in hand for coupling and variation. On the routed layout of
# faecf5d that added 2,420 buffers, 2,202 of them on scan inputs, for 10 ends
# under the margin, while the corners, the 8 ps uncertainty and the 10 ps
# margin already cover what it keeps in hand. -hold_missed_only repairs the
# ends under the margin alone.
ECO_HOLD_TOOL_ARGS := -hold_missed_only
LAYOUT_TOOL_VARIABLES += ECO_HOLD_TOOL_ARGS="$(ECO_HOLD_TOOL_ARGS)"
