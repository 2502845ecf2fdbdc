# ====================================================================
# settings.mk   Flow settings by stage
# ====================================================================

# --------------------------------------------------------------------
# Run
# --------------------------------------------------------------------

export FLOW_THREADS        ?= 8
export FLOW_CPUS           ?= 0-7

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# 54% of the core less the macros holds the synthesized cells. The
# outline is frozen at RTL freeze as CORE_SIZE (width height, um), which
# wins over the utilization.
export UTILIZATION_READING ?= cells
export UTILIZATION         ?= 54
export ASPECT              ?= 1.3
export CORE_MARGIN         ?= 1.08
export CORE_SIZE           ?= 300.348 231.120
export ARRANGEMENT         ?= edge_rows
export EAST_COLUMN_WIDTH   ?= 55
export PIN_KEEPOUT         ?= 2.0
export CHIP_GRID_PITCH     ?= 21.6

export RING_PATH           ?= g_lane\[(\d)\]\.u_forward\.g_ring\[(\d+)\]
export DETECTOR_PATH       ?= g_lane\[(\d)\]\.u_detector\.u_memory
export WEIGHT_PATH         ?= g_lane\[(\d)\]\.u_forward\.u_weight

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PLACE_DENSITY       ?= 0.70
export SCAN_CHAINS         ?= 16

# One spare cluster on each lattice cell of this pitch, um, and the
# distance within which every logic cell must have a spare of each kind
export SPARE_PITCH         ?= 18
export SPARE_BOUND         ?= 40

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Port registers must sit within 30 ps of the mean arrival, so the tree
# may not trade more skew than that for slack.
export CTS_MAX_SKEW        ?= 30

# Longest wire between two cells of a tree. Unbounded, the builder left
# the base's core_clk root 135 um from its only load, and one branch of
# a gated tree 104 um from its driver: 69 ps of slew at their inputs at
# the slow corner, against the clock report's 60 ps. At 80 um the
# builder buffers such wires itself.
export CTS_BUF_DISTANCE    ?= 80

# --------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------

export HOLD_MARGIN         ?= 8

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

export MIN_ROUTING_LAYER   ?= M2
export MAX_ROUTING_LAYER   ?= M7

# --------------------------------------------------------------------
# Metal-only ECO
# --------------------------------------------------------------------

# Farthest that a patch cell's spare may stand from the pins that it
# joins, um (Manhattan)
export SPARE_REACH         ?= 40
