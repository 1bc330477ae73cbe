// ============================================================================
// fsim_logic.hpp : three-valued bit-parallel logic words
// ============================================================================
#pragma once

#include <cstdint>

// Each bit is one machine (a pattern, or a faulty circuit in the chain
// test). A bit set in `one` means 1, in `zero` means 0, in neither X.
struct Word3 {
    uint64_t one = 0;
    uint64_t zero = 0;
};

constexpr uint64_t ALL_BITS = ~uint64_t(0);

inline Word3 word_x() { return {0, 0}; }
inline Word3 word_zero() { return {0, ALL_BITS}; }
inline Word3 word_one() { return {ALL_BITS, 0}; }
inline Word3 word_of_bits(uint64_t bits) { return {bits, ~bits}; }
inline Word3 word_constant(int value) { return value ? word_one() : word_zero(); }

inline bool operator==(Word3 a, Word3 b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(Word3 a, Word3 b) { return !(a == b); }

inline Word3 and3(Word3 a, Word3 b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word3 or3(Word3 a, Word3 b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word3 not3(Word3 a) { return {a.zero, a.one}; }
inline Word3 xor3(Word3 a, Word3 b)
{
    return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}

// select 0 picks low, 1 picks high; an unknown select still gives the
// value on which both data inputs agree
inline Word3 mux3(Word3 select, Word3 low, Word3 high)
{
    return {(select.zero & low.one) | (select.one & high.one) | (low.one & high.one),
            (select.zero & low.zero) | (select.one & high.zero) | (low.zero & high.zero)};
}

inline uint64_t known_bits(Word3 a) { return a.one | a.zero; }

// bits where both are known and differ
inline uint64_t differing_bits(Word3 good, Word3 faulty)
{
    return (good.one & faulty.zero) | (good.zero & faulty.one);
}

// bits where the good value is known and the faulty one is not
inline uint64_t possible_bits(Word3 good, Word3 faulty)
{
    return known_bits(good) & ~known_bits(faulty);
}

inline Word3 force_bits(Word3 value, uint64_t ones, uint64_t zeros)
{
    uint64_t mask = ones | zeros;
    return {(value.one & ~mask) | ones, (value.zero & ~mask) | zeros};
}

inline int bit_value(Word3 a, int bit)
{
    if ((a.one >> bit) & 1) return 1;
    if ((a.zero >> bit) & 1) return 0;
    return 2;
}
