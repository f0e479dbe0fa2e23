// ============================================================================
// arith_model.h
// Exact integer model of the lane arithmetic
// ============================================================================

#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>

namespace arith {

// ----------------------------------------------------------------------------
// Number rules
// ----------------------------------------------------------------------------

// Right shift of a negative value is written as a floor division, because
// its rounding is only defined by the language from C++20 on.
inline int64_t floor_shift(int64_t value, int bits) {
  const int64_t divisor = int64_t{1} << bits;
  int64_t quotient = value / divisor;
  if (value % divisor != 0 && value < 0) {
    quotient -= 1;
  }
  return quotient;
}

inline bool overflows16(int64_t value) {
  return value > 32767 || value < -32768;
}

inline int64_t saturate16(int64_t value) {
  if (value > 32767) {
    return 32767;
  }
  if (value < -32768) {
    return -32768;
  }
  return value;
}

inline int64_t round_product(int64_t exact) {
  return floor_shift(exact + (int64_t{1} << 14), 15);
}

inline int64_t sign_extend(uint64_t bits, int width) {
  const uint64_t mask = (uint64_t{1} << width) - 1;
  const uint64_t sign = uint64_t{1} << (width - 1);
  bits &= mask;
  return (bits & sign) ? static_cast<int64_t>(bits | ~mask) : static_cast<int64_t>(bits);
}

inline uint64_t to_bits(int64_t value, int width) {
  return static_cast<uint64_t>(value) & ((uint64_t{1} << width) - 1);
}

// ----------------------------------------------------------------------------
// Complex multiply and butterfly
// ----------------------------------------------------------------------------

struct Twiddle {
  int64_t re;
  int64_t im;
};

inline Twiddle apply_quarter(int64_t w_re, int64_t w_im, bool quarter) {
  if (quarter) {
    return {-w_im, w_re};
  }
  return {w_re, w_im};
}

struct Product {
  int64_t re;
  int64_t im;
};

// Rounded, not yet saturated
inline Product complex_product(int64_t b_re, int64_t b_im, Twiddle w) {
  return {round_product(b_re * w.re - b_im * w.im), round_product(b_re * w.im + b_im * w.re)};
}

struct LaneResult {
  int64_t y0_re;
  int64_t y0_im;
  int64_t y1_re;
  int64_t y1_im;
  bool saturated;
};

inline LaneResult butterfly(int64_t a_re, int64_t a_im, int64_t b_re, int64_t b_im, int64_t w_re, int64_t w_im, bool quarter) {
  const Product product = complex_product(b_re, b_im, apply_quarter(w_re, w_im, quarter));
  const int64_t p_re = saturate16(product.re);
  const int64_t p_im = saturate16(product.im);
  const int64_t half_sum_re = floor_shift(a_re + p_re + 1, 1);
  const int64_t half_sum_im = floor_shift(a_im + p_im + 1, 1);
  const int64_t half_difference_re = floor_shift(a_re - p_re + 1, 1);
  const int64_t half_difference_im = floor_shift(a_im - p_im + 1, 1);
  LaneResult result;
  result.y0_re = saturate16(half_sum_re);
  result.y0_im = saturate16(half_sum_im);
  result.y1_re = saturate16(half_difference_re);
  result.y1_im = saturate16(half_difference_im);
  result.saturated = overflows16(product.re) || overflows16(product.im) || overflows16(half_sum_re) || overflows16(half_sum_im) || overflows16(half_difference_re) || overflows16(half_difference_im);
  return result;
}

// ----------------------------------------------------------------------------
// Test support
// ----------------------------------------------------------------------------

inline uint64_t seed_from_args(int argc, char** argv) {
  uint64_t seed = 1;
  for (int index = 1; index < argc; ++index) {
    if (std::strncmp(argv[index], "+seed=", 6) == 0) {
      seed = std::strtoull(argv[index] + 6, nullptr, 0);
    }
  }
  return seed;
}

class Checker {
 public:
  explicit Checker(const char* unit) : unit_(unit) {}

  void expect(bool condition, const char* what, const char* detail) {
    ++checks_;
    if (!condition) {
      ++failures_;
      if (failures_ <= 10) {
        std::printf("%s: FAIL %s: %s\n", unit_, what, detail);
      }
    }
  }

  void vector() { ++vectors_; }

  // A run that checked nothing must not pass
  int finish() const {
    const bool passed = failures_ == 0 && vectors_ > 0 && checks_ > 0;
    std::printf("%s: %s, %llu vectors, %llu checks, %llu failures\n", unit_, passed ? "PASS" : "FAIL",
                static_cast<unsigned long long>(vectors_), static_cast<unsigned long long>(checks_),
                static_cast<unsigned long long>(failures_));
    return passed ? 0 : 1;
  }

 private:
  const char* unit_;
  uint64_t vectors_ = 0;
  uint64_t checks_ = 0;
  uint64_t failures_ = 0;
};

}  // namespace arith
