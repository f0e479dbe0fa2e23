#!/usr/bin/env bash
# ==============================================================================
# late_carry.sh
# Proofs for the butterfly's late-carry adders
# ==============================================================================

# The late-carry adder equals augend + addend + carry_in, and the butterfly
# with it equals release 1.3's butterfly register for register. Release
# 1.3's RTL is read from its commit. Exit 0 only if both proofs close.

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
release=${1:-cdcf404}
work=${2:-$root/build/equiv}
mkdir -p "$work"
cd "$work"

# Adder against the arithmetic
cat > adder.sv <<'SV'
module adder_check (input logic [17:0] a, input logic [17:0] b, input logic c, output logic ok);
  logic [17:0] t;
  tgen_late_carry_adder #(.WIDTH(18)) u (.augend(a), .addend(b), .carry_in(c), .total(t));
  assign ok = (t == 18'(a + b + 18'(c)));
endmodule
SV
yosys -q -l adder.log -p "read_slang $root/rtl/tgen_booth_mult.sv adder.sv --top adder_check; proc; flatten; opt; sat -prove ok 1 -verify"
echo "late_carry: adder equals augend + addend + carry_in"

# Butterfly against the release's
git -C "$root" show "$release:rtl/tgen_booth_mult.sv" > booth_release.sv
git -C "$root" show "$release:rtl/tgen_butterfly.sv" > butterfly_release.sv
cat > butterfly.ys <<YS
read_slang booth_release.sv $root/rtl/tgen_complex_mult.sv butterfly_release.sv --top tgen_butterfly
proc; flatten; opt_clean; memory; opt_clean
rename -hide w:g_result* w:result*
rename tgen_butterfly gold
design -stash gold
read_slang $root/rtl/tgen_booth_mult.sv $root/rtl/tgen_complex_mult.sv $root/rtl/tgen_butterfly.sv --top tgen_butterfly
proc; flatten; opt_clean; memory; opt_clean
rename -hide w:g_result* w:result*
rename tgen_butterfly gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
yosys -q -l butterfly.log butterfly.ys
echo "late_carry: butterfly equals release $release's, $(grep -o 'Found [0-9]* \$equiv cells' butterfly.log | tail -1 | grep -o '[0-9]*') equivalence points"
