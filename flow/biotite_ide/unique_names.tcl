# NET NAMES BEFORE THE THRESHOLD SWAP
# The tree's scripts (clock_lib.tcl, partition_clock.tcl) and the scan stitch name each buffer
# that they add and its output net alike: 1,369 nets of C10's filled database share a name with
# an instance. The SPEF reader takes the nodes of such a net for the pins of that instance, and
# the session that chose C10's threshold swaps (flow/lib/vt_swap.tcl, which extracts at once)
# read -72.1 ps of setup and -106.0 ps of hold where the final report and sign-off read -21.4
# and -21.9 ps; u_lane3's clock pin was 94 ps early in it at FF. The nets take their suffix
# (flow/lib/final.tcl) in the filled database itself, ahead of the choice. Nothing is extracted
# in this session, so the wires are written as they were read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PROJECT_DIR)/flow/lib/final.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
