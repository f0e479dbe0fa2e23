# ==============================================================================
# eco.tcl
# Post-route repair, one round for each mode
# ==============================================================================

# openroad flow/eco.tcl with TGEN_SPEF_DIR holding the slow and fast SPEF of
# 5_route.odb (flow/extract.tcl). Writes 5_4_eco.odb.
#
# Each mode's constraints are read in a session of their own, since the
# shift mode times paths that functional mode holds false (the reset pins
# into their synchronizers, for one). The functional round goes first, and
# the shift round repairs what remains on a fresh extraction of its result,
# including any slew, load or fanout that the first round's timing repair
# left (one buffer driving 10 pins in run r14). A second design repair after
# the timing repair of one round stopped on RSZ-0074 in run r15, since the
# incremental global route had no tree for a net that the hold repair split.

set results $::env(RESULTS_DIR)
set threads [ord::thread_count]
set flow    $::env(TGEN_FLOW)
set spef    [file dirname $::env(TGEN_SPEF_DIR)]

proc tgen_openroad {threads script args} {
    exec env {*}$args openroad -threads $threads -no_splash -exit $script >@ stdout 2>@ stderr
}

tgen_openroad $threads $flow/eco_round.tcl TGEN_ECO_MODE=func TGEN_ECO_INPUT=$results/5_route.odb \
    TGEN_ECO_OUTPUT=$results/5_4_eco_func.odb TGEN_SPEF_DIR=$::env(TGEN_SPEF_DIR)

tgen_openroad $threads $flow/extract.tcl TGEN_DATABASE=$results/5_4_eco_func.odb TGEN_SPEF_DIR=$spef/eco_func

tgen_openroad $threads $flow/eco_round.tcl TGEN_ECO_MODE=shift TGEN_ECO_INPUT=$results/5_4_eco_func.odb \
    TGEN_ECO_OUTPUT=$results/5_4_eco.odb TGEN_SPEF_DIR=$spef/eco_func

puts "eco: wrote $results/5_4_eco.odb"
