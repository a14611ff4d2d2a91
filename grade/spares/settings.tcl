# release 1.4, read over the 1.2 GHz grade's settings

# spare cells: clusters at this pitch, every logic cell within the distance of
# one, and a channel narrower than the minimum left without
set SPARE_PREFIX spare_
set SPARE_PITCH 17.0
set SPARE_DISTANCE 17.0
set SPARE_MIN_CHANNEL 5.0
# the clusters that the grid gives on release 1.3's floorplan, 36 in the band
# and six in each of five channels; the stage and the cluster check hold to it
set SPARE_CLUSTER_COUNT 66
# free sites between the cells of a cluster, for the router's pin access
set SPARE_CELL_GAP 2

# the revision's tie cells, a row this far above the core's south edge
set REVISION_INSTANCE u_regs.u_revision
set REVISION_ROW_HEIGHT 4.0
# the revision check: at most this gap within a pair, and every pair and
# every load of a pair within the reach of the others
set REVISION_PAIR_GAP 0.2
set REVISION_REACH 15.0

# a spare flip-flop takes the clock of most of this many nearest registers
set SPARE_CLOCK_VOTERS 9

# the metal-only trial: the least setup slack at SS that the changed net must have
set TRIAL_SETUP_ROOM 300
