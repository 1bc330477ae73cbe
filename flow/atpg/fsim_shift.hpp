// ============================================================================
// fsim_shift.hpp : shift-time analysis and the chain test
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "fsim_model.hpp"
#include "fsim_patterns.hpp"

// Values and cones under the shift conditions (scan_en 1, test_mode 1,
// resets 1, data inputs 0, clocks, scan inputs and flops varying). The
// shift cone is what a chain test pass evaluates while every scan enable
// is 1: the fan-in of SCD, SCE, CLK, RESET_B, scan_out and clock gate CLK
// and SCE. Moving signals are those that follow the clocks, the scan
// inputs or the flops; the rest keep one value through the chain test.
struct ShiftAnalysis {
    std::vector<Word3> constant;
    std::vector<uint8_t> observed;
    std::vector<uint8_t> shift_cone;
    std::vector<uint8_t> moving;
    std::vector<uint8_t> enable_cone;
    std::vector<int> enable_rank;
    std::vector<int> reset_order;
    std::vector<int> reset_flops;
    std::vector<int> reset_sources;
    bool reset_sees_clock = false;
};

ShiftAnalysis analyse_shift(const Model& model);

// input value in shift by role
Word3 shift_input(InputRole role, Word3 clock, Word3 scan);

// one flag per fault: the fault acts on the shift
std::vector<uint8_t> classify_shift_faults(const Model& model, const ShiftAnalysis& analysis,
                                           const std::vector<Fault>& faults, int threads);

// Inversions from scan_in to each flop's SCD and from each flop's Q to
// scan_out, found by simulation.
struct ChainPlan {
    std::vector<std::vector<uint8_t>> parity_in;
    std::vector<std::vector<uint8_t>> parity_out;
    std::vector<std::string> problems;
};

ChainPlan plan_chains(const Model& model);

class ChainTest {
public:
    ChainTest(const Model& model, const ShiftAnalysis& analysis, const ChainPlan& plan, const Pattern& flush);

    // fault-free run; throws CheckError where the unload is not the load
    void check_fault_free() const;

    // How the chain test was shown to detect a fault from every start state,
    // for the selected faults (those that act on the shift); adds the
    // passes run to `passes`
    enum Proof : uint8_t { NoProof, FromUnknown, FromBothValues, UnderUnload };
    std::vector<uint8_t> simulate(const std::vector<Fault>& faults, const std::vector<int>& selected, int threads,
                                  int& passes) const;

private:
    const Model& model_;
    const ShiftAnalysis& analysis_;
    const ChainPlan& plan_;
    std::vector<std::vector<uint8_t>> scan_in_bits_;
    std::vector<std::vector<uint8_t>> expected_;
    // per chain and signal: the last position whose scan data, or length
    // for scan_out, has the signal in its fan-in; -1 for none
    std::vector<std::vector<int>> path_rank_;

    friend class ShiftMachine;
};
