// ============================================================================
// tb_booth_mult.cpp
// Booth multiplier against exact products
// ============================================================================

#include <cinttypes>
#include <vector>

#include "Vtb_booth_mult.h"
#include "arith_model.h"
#include "verilated.h"

namespace {

constexpr uint64_t kMask33 = (uint64_t{1} << 33) - 1;
constexpr uint64_t kAddend = 0x1A5A5C3C3;

// Extremes, Booth digit boundaries and alternating patterns
const std::vector<int64_t> kMultiplicandCorners = {
    -65536, -65535, -43691, -32769, -32768, -32767, -21846, -2, -1, 0,
    1,      2,      21845,  32766,  32767,  32768,  43690,  65534, 65535};
const std::vector<int64_t> kMultiplierCorners = {
    -32768, -32767, -21846, -16385, -16384, -2, -1, 0, 1, 2, 16383, 16384, 21845, 32766, 32767};

void check(Vtb_booth_mult& dut, arith::Checker& checker, int64_t multiplicand, int64_t multiplier) {
  dut.multiplicand = static_cast<uint32_t>(arith::to_bits(multiplicand, 17));
  dut.multiplier = static_cast<uint16_t>(arith::to_bits(multiplier, 16));
  dut.eval();
  checker.vector();

  const int64_t exact = multiplicand * multiplier;
  const uint64_t exact_bits = arith::to_bits(exact, 33);
  char detail[160];
  std::snprintf(detail, sizeof detail, "%" PRId64 " * %" PRId64 " = %" PRId64, multiplicand, multiplier, exact);

  checker.expect(arith::sign_extend(dut.full_product, 33) == exact, "full product", detail);
  checker.expect(((dut.full_sum_row + dut.full_carry_row) & kMask33) == exact_bits, "full rows", detail);
  checker.expect(((dut.split_sum_row + dut.split_carry_row) & kMask33) == exact_bits, "carry-save rows", detail);
  checker.expect(dut.split_product == 0, "carry-save product tied low", detail);
  checker.expect(((dut.negated_sum_row + dut.negated_carry_row) & kMask33) == ((kAddend - exact_bits) & kMask33),
                 "negated rows with addend", detail);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const uint64_t seed = arith::seed_from_args(argc, argv);
  Vtb_booth_mult dut;
  arith::Checker checker("booth_mult");

  // Every multiplier against the multiplicand corners
  for (int64_t multiplicand : kMultiplicandCorners) {
    for (int64_t multiplier = -32768; multiplier <= 32767; ++multiplier) {
      check(dut, checker, multiplicand, multiplier);
    }
  }

  // Every multiplicand against the multiplier corners
  for (int64_t multiplier : kMultiplierCorners) {
    for (int64_t multiplicand = -65536; multiplicand <= 65535; ++multiplicand) {
      check(dut, checker, multiplicand, multiplier);
    }
  }

  // Random pairs
  std::mt19937_64 random(seed);
  for (int count = 0; count < 500000; ++count) {
    const int64_t multiplicand = arith::sign_extend(random(), 17);
    const int64_t multiplier = arith::sign_extend(random(), 16);
    check(dut, checker, multiplicand, multiplier);
  }

  std::printf("booth_mult: seed %" PRIu64 "\n", seed);
  return checker.finish();
}
