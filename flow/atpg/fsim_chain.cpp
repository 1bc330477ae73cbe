// ============================================================================
// fsim_chain.cpp : chain test, shift cycles over many faulty machines
// ============================================================================
#include <algorithm>

#include "fsim_shift.hpp"
#include "fsim_threads.hpp"

namespace {

// One faulty machine a bit, LANES x 64 machines in a pass.
constexpr int LANES = 4;
constexpr int PASS_FAULTS = LANES * 64;
constexpr int SETTLE_ROUNDS = 32;

// ----------------------------------------------------------------------------
// Wide three-valued words
// ----------------------------------------------------------------------------

struct Lanes {
    uint64_t one[LANES];
    uint64_t zero[LANES];
};

inline Lanes spread(Word3 value)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = value.one;
        result.zero[i] = value.zero;
    }
    return result;
}

inline Lanes and3(const Lanes& a, const Lanes& b)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = a.one[i] & b.one[i];
        result.zero[i] = a.zero[i] | b.zero[i];
    }
    return result;
}

inline Lanes or3(const Lanes& a, const Lanes& b)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = a.one[i] | b.one[i];
        result.zero[i] = a.zero[i] & b.zero[i];
    }
    return result;
}

inline Lanes xor3(const Lanes& a, const Lanes& b)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = (a.one[i] & b.zero[i]) | (a.zero[i] & b.one[i]);
        result.zero[i] = (a.one[i] & b.one[i]) | (a.zero[i] & b.zero[i]);
    }
    return result;
}

inline Lanes not3(const Lanes& a)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = a.zero[i];
        result.zero[i] = a.one[i];
    }
    return result;
}

inline Lanes mux3(const Lanes& select, const Lanes& low, const Lanes& high)
{
    Lanes result;
    for (int i = 0; i < LANES; ++i) {
        result.one[i] = (select.zero[i] & low.one[i]) | (select.one[i] & high.one[i]) | (low.one[i] & high.one[i]);
        result.zero[i] =
            (select.zero[i] & low.zero[i]) | (select.one[i] & high.zero[i]) | (low.zero[i] & high.zero[i]);
    }
    return result;
}

inline bool same(const Lanes& a, const Lanes& b)
{
    uint64_t difference = 0;
    for (int i = 0; i < LANES; ++i) difference |= (a.one[i] ^ b.one[i]) | (a.zero[i] ^ b.zero[i]);
    return difference == 0;
}

inline bool all_one(const Lanes& a)
{
    uint64_t ones = ALL_BITS;
    for (int i = 0; i < LANES; ++i) ones &= a.one[i];
    return ones == ALL_BITS;
}

// A node of a pass's evaluation order with its inputs at hand.
struct Step {
    Op op;
    bool injected;
    int count;
    int output;
    int input[3];
    int first;
    int clock_gate;
};

struct FlopPins {
    int q, clk, d, si, se, rb;
    bool data_known;
};

struct Mask {
    uint64_t bits[LANES] = {};
};

struct Split {
    int flop;
    Mask machines;
};

} // namespace

// ----------------------------------------------------------------------------
// Sequential shift machine
// ----------------------------------------------------------------------------

class ShiftMachine {
public:
    explicit ShiftMachine(const ChainTest& test)
        : test_(test),
          model_(test.model_),
          analysis_(test.analysis_),
          value_(model_.signal_count),
          state_(model_.flops.size()),
          latch_(model_.clock_gates.size()),
          data_(model_.flops.size()),
          clock_low_(model_.flops.size()),
          irregular_(model_.flops.size()),
          unshifted_(model_.flops.size()),
          reset_unsafe_(model_.flops.size()),
          slot_(model_.signal_count, -1),
          moved_(model_.signal_count),
          reached_(model_.signal_count, 0)
    {
        for (auto& port : model_.inputs)
            if (port.role == InputRole::ClockDsp || port.role == InputRole::ClockFabric) clocks_.push_back(port.signal);
        for (auto& flop : model_.flops) pins_.push_back({flop.q, flop.clk, flop.d, flop.si, flop.se, flop.rb, true});
    }

    // Sets the faults of a pass and what it evaluates: the shift cone, plus
    // the D fan-in of each flop (GATE fan-in of each clock gate) whose scan
    // enable a fault of the pass reaches. A D or GATE left out stays X; it
    // is only read where its enable leaves 1.
    void plan(const std::vector<const Fault*>& faults)
    {
        const Model& model = model_;
        faults_ = faults;

        // injections
        for (int sig : injected_) slot_[sig] = -1;
        injected_.clear();
        ones_.clear();
        zeros_.clear();
        for (size_t b = 0; b < faults.size(); ++b) {
            int sig = faults[b]->signal;
            if (slot_[sig] < 0) {
                slot_[sig] = static_cast<int>(ones_.size());
                injected_.push_back(sig);
                ones_.push_back({});
                zeros_.push_back({});
            }
            (faults[b]->value ? ones_ : zeros_)[slot_[sig]].bits[b / 64] |= uint64_t(1) << (b % 64);
        }

        // evaluation set
        member_ = analysis_.shift_cone;
        std::fill(reached_.begin(), reached_.end(), 0);
        std::vector<int> stack, seeds;
        for (auto* fault : faults)
            if (!reached_[fault->signal]) {
                reached_[fault->signal] = 1;
                stack.push_back(fault->signal);
            }
        while (!stack.empty()) {
            int sig = stack.back();
            stack.pop_back();
            for (const int* r = model.flop_readers.first(sig); r != model.flop_readers.last(sig); ++r)
                if (model.flops[*r].se == sig) seeds.push_back(model.flops[*r].d);
            for (const int* f = model.fanout.first(sig); f != model.fanout.last(sig); ++f) {
                const Node& node = model.nodes[*f];
                if (node.op == Op::ClockGate && model.inputs_of(node)[2] == sig) seeds.push_back(model.inputs_of(node)[1]);
                if (!reached_[node.output]) {
                    reached_[node.output] = 1;
                    stack.push_back(node.output);
                }
            }
        }
        std::vector<uint8_t> extra = fan_in_closure(model, seeds);
        for (int sig = 0; sig < model.signal_count; ++sig) member_[sig] |= extra[sig];
        for (auto& pin : pins_) pin.data_known = member_[pin.d] != 0;

        // programs
        std::vector<int> steady, moving, clock, reset;
        for (int n : filter_order(model, member_)) (analysis_.moving[model.nodes[n].output] ? moving : steady).push_back(n);
        for (int n : model.clock_cone_order)
            if (member_[model.nodes[n].output]) clock.push_back(n);
        for (int n : analysis_.reset_order)
            if (analysis_.moving[model.nodes[n].output]) reset.push_back(n);
        compile(steady, steady_program_);
        compile(moving, low_program_);
        compile(clock, clock_program_);
        std::fill(moved_.begin(), moved_.end(), Mask());
        compile(reset, reset_program_);
    }

    // Runs the planned pass. `split` gives, for some machines, a flop that
    // starts at `split_value` instead of X. `pinned`, where given, holds for
    // each flop the machines in which the unload pins its state (see
    // ChainTest::simulate): a state computed against its pin detects the
    // machine, and an unknown state takes the pin.
    void run(uint64_t* detected, std::vector<std::vector<Word3>>* strobes, const std::vector<Split>& split,
             int split_value, const std::vector<Mask>* pinned = nullptr)
    {
        const Model& model = model_;
        int length = model.length;
        uint64_t all_faults[LANES];
        for (int i = 0; i < LANES; ++i) {
            int count = std::max(0, std::min(64, static_cast<int>(faults_.size()) - 64 * i));
            all_faults[i] = count == 64 ? ALL_BITS : ((uint64_t(1) << count) - 1);
        }

        // start: state unknown
        const Lanes unknown = spread(word_x());
        const Lanes low_clock = spread(word_zero());
        const Lanes high_clock = spread(word_one());
        std::fill(value_.begin(), value_.end(), unknown);
        std::fill(state_.begin(), state_.end(), unknown);
        std::fill(latch_.begin(), latch_.end(), unknown);
        for (auto& port : model.inputs) drive(port.signal, spread(shift_input(port.role, word_zero(), word_zero())));
        for (auto& sram : model.srams)
            for (int sig : sram.outputs) drive(sig, unknown);
        for (auto& entry : split)
            for (int i = 0; i < LANES; ++i) (split_value ? state_[entry.flop].one : state_[entry.flop].zero)[i] |= entry.machines.bits[i];
        for (size_t f = 0; f < pins_.size(); ++f) drive(pins_[f].q, state_[f]);
        std::fill(irregular_.begin(), irregular_.end(), Mask());
        std::fill(unshifted_.begin(), unshifted_.end(), Mask());
        std::fill(reset_unsafe_.begin(), reset_unsafe_.end(), Mask());
        execute(steady_program_);

        std::fill(detected, detected + LANES, 0);
        for (int cycle = 0; cycle < 2 * length; ++cycle) {
            // low phase
            for (size_t c = 0; c < model.chains.size(); ++c) {
                Word3 scan = cycle < length ? word_constant(test_.scan_in_bits_[c][cycle]) : word_x();
                drive(model.chains[c].scan_in, spread(scan));
            }
            for (int sig : clocks_) drive(sig, low_clock);
            execute(low_program_);
            if (settle()) execute(low_program_);

            // strobe
            if (cycle >= length) {
                int unload = cycle - length;
                for (size_t c = 0; c < model.chains.size(); ++c) {
                    const Chain& chain = model.chains[c];
                    if (unload >= chain.length) continue;
                    const Lanes& observed = value_[chain.scan_out];
                    Word3 expected = word_constant(test_.expected_[c][unload]);
                    for (int i = 0; i < LANES; ++i)
                        detected[i] |= differing_bits(expected, {observed.one[i], observed.zero[i]});
                    if (strobes) (*strobes)[c][unload] = {observed.one[0], observed.zero[0]};
                }
                bool finished = !strobes;
                for (int i = 0; i < LANES; ++i) finished &= (detected[i] & all_faults[i]) == all_faults[i];
                if (finished) break;
            }

            // values taken at the edge; a reset pin not at 1 in the low phase
            // may have cleared the flop before its successor sampled it
            for (size_t f = 0; f < pins_.size(); ++f) {
                const FlopPins& pin = pins_[f];
                data_[f] = mux3(value_[pin.se], pin.data_known ? value_[pin.d] : unknown, value_[pin.si]);
                clock_low_[f] = value_[pin.clk];
                for (int i = 0; i < LANES; ++i) unshifted_[f].bits[i] |= ~value_[pin.se].one[i];
                if (pin.rb >= 0)
                    for (int i = 0; i < LANES; ++i) reset_unsafe_[f].bits[i] |= ~value_[pin.rb].one[i];
            }

            // high phase and edge; a flop held in reset stays at 0
            for (int sig : clocks_) drive(sig, high_clock);
            execute(clock_program_);
            mark_moved();
            bool reset_inputs_moved = analysis_.reset_sees_clock;
            for (size_t f = 0; f < pins_.size(); ++f) {
                const FlopPins& pin = pins_[f];
                Lanes edge = and3(not3(clock_low_[f]), value_[pin.clk]);
                for (int i = 0; i < LANES; ++i) {
                    edge.one[i] &= moved_[pin.clk].bits[i];
                    edge.zero[i] |= ~moved_[pin.clk].bits[i];
                }
                Lanes next = mux3(edge, state_[f], data_[f]);
                Lanes shifting = and3(edge, value_[pin.se]);
                if (pin.rb >= 0) {
                    next = and3(next, value_[pin.rb]);
                    shifting = and3(shifting, value_[pin.rb]);
                }
                for (int i = 0; i < LANES; ++i) {
                    irregular_[f].bits[i] |= ~shifting.one[i];
                    unshifted_[f].bits[i] |= ~shifting.one[i];
                }
                if (pinned) pin_state(f, cycle + 1, (*pinned)[f], next, detected);
                state_[f] = next;
            }
            for (int f : analysis_.reset_sources) reset_inputs_moved |= !same(value_[pins_[f].q], state_[f]);
            for (size_t f = 0; f < pins_.size(); ++f) drive(pins_[f].q, state_[f]);
            if (reset_inputs_moved) {
                execute(reset_program_);
                settle();
            }
            for (size_t f = 0; f < pins_.size(); ++f)
                if (pins_[f].rb >= 0)
                    for (int i = 0; i < LANES; ++i) reset_unsafe_[f].bits[i] |= ~value_[pins_[f].rb].one[i];
        }
        for (int i = 0; i < LANES; ++i) detected[i] &= all_faults[i];
    }

    // machines in which the flop missed a shift in the last run
    const Mask& irregular(int flop) const { return irregular_[flop]; }

    // machines in which the flop may have taken other than its scan data at
    // an edge of the last run
    const Mask& unshifted(int flop) const { return unshifted_[flop]; }

    // machines in which the flop's reset pin was other than 1 in a low
    // phase or after an edge in the last run
    const Mask& reset_unsafe(int flop) const { return reset_unsafe_[flop]; }

private:

    const ChainTest& test_;
    const Model& model_;
    const ShiftAnalysis& analysis_;
    std::vector<Lanes> value_;
    std::vector<Lanes> state_;
    std::vector<Lanes> latch_;
    std::vector<Lanes> data_;
    std::vector<Lanes> clock_low_;
    std::vector<Mask> irregular_;
    std::vector<Mask> unshifted_;
    std::vector<Mask> reset_unsafe_;
    std::vector<FlopPins> pins_;
    std::vector<int> slot_;
    std::vector<Mask> moved_;
    std::vector<int> injected_;
    std::vector<Mask> ones_;
    std::vector<Mask> zeros_;
    std::vector<int> clocks_;
    std::vector<uint8_t> reached_;
    std::vector<uint8_t> member_;
    std::vector<const Fault*> faults_;
    std::vector<Step> steady_program_;
    std::vector<Step> low_program_;
    std::vector<Step> clock_program_;
    std::vector<Step> reset_program_;

    void compile(const std::vector<int>& order, std::vector<Step>& program) const
    {
        program.clear();
        for (int n : order) {
            const Node& node = model_.nodes[n];
            const int* in = model_.inputs_of(node);
            Step step{node.op, slot_[node.output] >= 0, node.count, node.output, {-1, -1, -1}, node.first,
                      node.clock_gate};
            for (int i = 0; i < std::min(node.count, 3); ++i) step.input[i] = in[i];
            program.push_back(step);
        }
    }

    Lanes inject(int sig, const Lanes& value) const
    {
        const Mask& ones = ones_[slot_[sig]];
        const Mask& zeros = zeros_[slot_[sig]];
        Lanes result;
        for (int i = 0; i < LANES; ++i) {
            uint64_t mask = ones.bits[i] | zeros.bits[i];
            result.one[i] = (value.one[i] & ~mask) | ones.bits[i];
            result.zero[i] = (value.zero[i] & ~mask) | zeros.bits[i];
        }
        return result;
    }

    void drive(int sig, const Lanes& value) { value_[sig] = slot_[sig] < 0 ? value : inject(sig, value); }

    // Machines in which a clock-cone signal may differ between the low and
    // the high phase: it follows a clock port that is not stuck there. A
    // clock pin that cannot move has no edge, even where its value is X;
    // the clock gate's latch holds while its clock is high and takes its
    // enable, evaluated once a cycle, while it is low.
    void mark_moved()
    {
        auto stuck = [&](int sig) {
            Mask mask;
            if (slot_[sig] >= 0)
                for (int i = 0; i < LANES; ++i) mask.bits[i] = ones_[slot_[sig]].bits[i] | zeros_[slot_[sig]].bits[i];
            return mask;
        };
        for (int sig : clocks_) {
            Mask held = stuck(sig);
            for (int i = 0; i < LANES; ++i) moved_[sig].bits[i] = ~held.bits[i];
        }
        const int* inputs = model_.node_inputs.data();
        for (const Step& step : clock_program_) {
            Mask moved;
            for (int k = 0; k < step.count; ++k) {
                int in = k < 3 ? step.input[k] : inputs[step.first + k];
                for (int i = 0; i < LANES; ++i) moved.bits[i] |= moved_[in].bits[i];
            }
            if (step.injected) {
                Mask held = stuck(step.output);
                for (int i = 0; i < LANES; ++i) moved.bits[i] &= ~held.bits[i];
            }
            moved_[step.output] = moved;
        }
    }

    // State of cycle `cycle` of a flop that the unload observes through
    // regular shifts: the strobe that shows it, read back through the
    // inversions to scan_out.
    void pin_state(int f, int cycle, const Mask& machines, Lanes& next, uint64_t* detected) const
    {
        uint64_t any = 0;
        for (int i = 0; i < LANES; ++i) any |= machines.bits[i];
        if (!any) return;
        const Flop& flop = model_.flops[f];
        const Chain& chain = model_.chains[flop.chain];
        int unload = cycle + chain.length - 1 - flop.position - model_.length;
        if (unload < 0 || unload >= chain.length) return;
        int value = test_.expected_[flop.chain][unload] ^ test_.plan_.parity_out[flop.chain][flop.position];
        for (int i = 0; i < LANES; ++i) {
            uint64_t mask = machines.bits[i];
            detected[i] |= mask & (value ? next.zero[i] : next.one[i]);
            next.one[i] = (next.one[i] & ~mask) | (value ? mask : 0);
            next.zero[i] = (next.zero[i] & ~mask) | (value ? 0 : mask);
        }
    }

    void execute(const std::vector<Step>& program)
    {
        Lanes* value = value_.data();
        const int* inputs = model_.node_inputs.data();
        for (const Step& step : program) {
            Lanes result;
            switch (step.op) {
            case Op::Buf: result = value[step.input[0]]; break;
            case Op::Not: result = not3(value[step.input[0]]); break;
            case Op::And:
            case Op::Nand:
                result = and3(value[step.input[0]], value[step.input[1]]);
                for (int i = 2; i < step.count; ++i) result = and3(result, value[inputs[step.first + i]]);
                if (step.op == Op::Nand) result = not3(result);
                break;
            case Op::Or:
            case Op::Nor:
                result = or3(value[step.input[0]], value[step.input[1]]);
                for (int i = 2; i < step.count; ++i) result = or3(result, value[inputs[step.first + i]]);
                if (step.op == Op::Nor) result = not3(result);
                break;
            case Op::Xor:
            case Op::Xnor:
                result = xor3(value[step.input[0]], value[step.input[1]]);
                for (int i = 2; i < step.count; ++i) result = xor3(result, value[inputs[step.first + i]]);
                if (step.op == Op::Xnor) result = not3(result);
                break;
            case Op::Mux: result = mux3(value[step.input[0]], value[step.input[1]], value[step.input[2]]); break;
            case Op::Const0: result = spread(word_zero()); break;
            case Op::Const1: result = spread(word_one()); break;
            case Op::ClockGate: {
                // latch open while CLK is low
                const Lanes& clock = value[step.input[0]];
                Lanes& latch = latch_[step.clock_gate];
                latch = mux3(clock, or3(value[step.input[1]], value[step.input[2]]), latch);
                result = and3(clock, latch);
                break;
            }
            }
            value[step.output] = step.injected ? inject(step.output, result) : result;
        }
    }

    // Asynchronous reset: flops whose RESET_B is 0 go to 0, repeated while
    // that changes a reset pin. States only fall (1 to X to 0), so this
    // ends; past the bound the bits still changing are made X.
    bool settle()
    {
        bool changed_any = false;
        for (int round = 0;; ++round) {
            bool changed = false;
            for (int f : analysis_.reset_flops) {
                const FlopPins& pin = pins_[f];
                const Lanes& reset = value_[pin.rb];
                if (all_one(reset)) continue;
                Lanes next = and3(state_[f], reset);
                if (same(next, state_[f])) continue;
                if (round == SETTLE_ROUNDS)
                    for (int i = 0; i < LANES; ++i) {
                        uint64_t moving = (next.one[i] ^ state_[f].one[i]) | (next.zero[i] ^ state_[f].zero[i]);
                        next.one[i] = state_[f].one[i] & ~moving;
                        next.zero[i] = state_[f].zero[i] & ~moving;
                    }
                state_[f] = next;
                drive(pin.q, next);
                changed = true;
            }
            if (!changed) break;
            changed_any = true;
            if (round == SETTLE_ROUNDS) break;
            execute(reset_program_);
        }
        return changed_any;
    }
};

// ----------------------------------------------------------------------------
// Chain test
// ----------------------------------------------------------------------------

ChainTest::ChainTest(const Model& model, const ShiftAnalysis& analysis, const ChainPlan& plan, const Pattern& flush)
    : model_(model), analysis_(analysis), plan_(plan)
{
    int length = model.length;
    std::vector<uint8_t> used(model.signal_count, 0);
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        if (used[chain.scan_in]) throw FormatError("chain " + std::to_string(c) + " shares its scan input");
        used[chain.scan_in] = 1;

        // padding first, then position L-1 down to 0
        std::vector<uint8_t> drive(length, 0);
        for (int cycle = 0; cycle < length; ++cycle) {
            int position = length - 1 - cycle;
            if (position < chain.length) drive[cycle] = flush.load[c][position] ^ plan.parity_in[c][position];
        }
        scan_in_bits_.push_back(drive);

        // scan_out before each unload edge, last position first
        std::vector<uint8_t> expected(chain.length);
        for (int unload = 0; unload < chain.length; ++unload) {
            int position = chain.length - 1 - unload;
            expected[unload] = flush.load[c][position] ^ plan.parity_out[c][position];
        }
        expected_.push_back(expected);

        // the scan path's fan-in, position by position
        std::vector<int> rank(model.signal_count, -1);
        std::vector<int> stack;
        for (int p = 0; p <= chain.length; ++p) {
            int seed = p < chain.length ? model.flops[chain.flops[p]].si : chain.scan_out;
            rank[seed] = p;
            stack.push_back(seed);
            while (!stack.empty()) {
                int sig = stack.back();
                stack.pop_back();
                if (model.driver[sig] != Driver::Node) continue;
                const Node& node = model.nodes[model.driver_index[sig]];
                const int* in = model.inputs_of(node);
                for (int i = 0; i < node.count; ++i)
                    if (rank[in[i]] != p) {
                        rank[in[i]] = p;
                        stack.push_back(in[i]);
                    }
            }
        }
        path_rank_.push_back(std::move(rank));
    }
}

void ChainTest::check_fault_free() const
{
    ShiftMachine machine(*this);
    std::vector<std::vector<Word3>> strobes;
    for (auto& chain : model_.chains) strobes.emplace_back(chain.length, word_x());
    uint64_t detected[LANES];
    machine.plan({});
    machine.run(detected, &strobes, {}, 0);

    std::vector<std::string> problems = plan_.problems;
    for (size_t c = 0; c < model_.chains.size(); ++c) {
        const Chain& chain = model_.chains[c];
        int mismatches = 0;
        std::string first;
        for (int unload = 0; unload < chain.length; ++unload) {
            int position = chain.length - 1 - unload;
            int seen = bit_value(strobes[c][unload], 0);
            int loaded = expected_[c][unload] ^ plan_.parity_out[c][position];
            if (seen != 2) seen ^= plan_.parity_out[c][position];
            if (seen == loaded) continue;
            if (mismatches++ == 0)
                first = "chain " + std::to_string(c) + " position " + std::to_string(position) +
                        ": the fault-free chain test unloads " + (seen == 2 ? "X" : std::to_string(seen)) +
                        " where " + std::to_string(loaded) + " was loaded";
        }
        if (mismatches)
            problems.push_back(first + " (" + std::to_string(mismatches) + " of " + std::to_string(chain.length) +
                               " positions differ)");
    }
    if (!problems.empty()) {
        std::string message;
        for (auto& line : problems) message += (message.empty() ? "" : "\n") + line;
        throw CheckError(message);
    }
}

std::vector<uint8_t> ChainTest::simulate(const std::vector<Fault>& faults, const std::vector<int>& selected,
                                         int threads, int& passes) const
{
    // faults on scan enables first, by the enables they reach
    std::vector<int> queue(selected);
    std::stable_sort(queue.begin(), queue.end(), [&](int a, int b) {
        return analysis_.enable_rank[faults[a].signal] < analysis_.enable_rank[faults[b].signal];
    });

    std::vector<uint8_t> result(faults.size(), NoProof);
    std::vector<std::vector<int>> candidates(faults.size());
    std::vector<std::vector<int>> pinned_from(faults.size());
    int workers = std::max(1, threads);
    std::vector<ShiftMachine> machines;
    for (int w = 0; w < workers; ++w) machines.emplace_back(*this);

    // The first round starts every flop at X. A machine that it leaves
    // undetected is run again, once for each chain in which a flop missed a
    // shift, from two starts: the flop of that chain nearest scan_out that
    // missed a shift at 0, then at 1. Found in both, the fault is found
    // whatever that flop held at the start.
    //
    // The third round argues from the unload. Suppose a start state from
    // which every strobe equals its expected value. Behind the last flop of
    // a chain that may miss a shift or be reset, every flop shifts at every
    // edge over a scan path that the fault does not reach, so each of them,
    // and that last flop where its reset stays 1, holds in each cycle that
    // a strobe shows exactly the strobe's expected value. The round starts
    // at X again and takes those values as the states of their cycles.
    // Where the faulty circuit computes a known state other than one of
    // them, the supposition fails: the unload differs from every start.
    for (int round = 0; round < 3; ++round) {
        std::vector<int> jobs;
        std::vector<int> split_flop;
        for (int f : queue) {
            if (round == 0) {
                jobs.push_back(f);
                split_flop.push_back(-1);
            } else if (round == 1 && !result[f]) {
                for (int flop : candidates[f]) {
                    jobs.push_back(f);
                    split_flop.push_back(flop);
                }
            } else if (round == 2 && !result[f] && !pinned_from[f].empty()) {
                jobs.push_back(f);
                split_flop.push_back(-1);
            }
        }
        if (jobs.empty()) continue;

        int count = static_cast<int>((jobs.size() + PASS_FAULTS - 1) / PASS_FAULTS);
        run_parallel(std::min(workers, count), count, [&](int pass, int worker) {
            int first = pass * PASS_FAULTS;
            int end = std::min<int>(jobs.size(), first + PASS_FAULTS);
            std::vector<const Fault*> group;
            std::vector<Split> split;
            std::vector<Mask> pinned;
            if (round == 2) pinned.assign(model_.flops.size(), Mask());
            for (int k = first; k < end; ++k) {
                int bit = k - first;
                group.push_back(&faults[jobs[k]]);
                if (round == 2)
                    for (size_t c = 0; c < model_.chains.size(); ++c)
                        for (int p = pinned_from[jobs[k]][c]; p < model_.chains[c].length; ++p)
                            pinned[model_.chains[c].flops[p]].bits[bit / 64] |= uint64_t(1) << (bit % 64);
                if (split_flop[k] < 0) continue;
                Split entry{split_flop[k], {}};
                entry.machines.bits[bit / 64] |= uint64_t(1) << (bit % 64);
                split.push_back(entry);
            }
            ShiftMachine& machine = machines[worker];
            uint64_t found[LANES], other[LANES];
            machine.plan(group);
            machine.run(found, nullptr, split, 0, round == 2 ? &pinned : nullptr);
            if (round == 0) {
                for (int k = first; k < end; ++k) {
                    int bit = k - first;
                    if ((found[bit / 64] >> (bit % 64)) & 1) continue;
                    auto has = [&](const Mask& mask) { return (mask.bits[bit / 64] >> (bit % 64)) & 1; };
                    for (auto& chain : model_.chains)
                        for (int p = chain.length - 1; p >= 0; --p)
                            if (has(machine.irregular(chain.flops[p]))) {
                                candidates[jobs[k]].push_back(chain.flops[p]);
                                break;
                            }

                    // first pinned position of each chain
                    std::vector<int> from;
                    bool any = false;
                    for (size_t c = 0; c < model_.chains.size(); ++c) {
                        const Chain& chain = model_.chains[c];
                        int low = std::max(0, path_rank_[c][faults[jobs[k]].signal]);
                        for (int p = chain.length - 1; p >= low; --p) {
                            if (has(machine.reset_unsafe(chain.flops[p]))) {
                                low = p + 1;
                                break;
                            }
                            if (has(machine.unshifted(chain.flops[p]))) {
                                low = p;
                                break;
                            }
                        }
                        from.push_back(low);
                        any |= low < chain.length;
                    }
                    if (any) pinned_from[jobs[k]] = from;
                }
            } else if (round == 1) {
                machine.run(other, nullptr, split, 1);
                for (int i = 0; i < LANES; ++i) found[i] &= other[i];
            }
            const Proof proof = round == 0 ? FromUnknown : round == 1 ? FromBothValues : UnderUnload;
            for (int k = first; k < end; ++k) {
                int bit = k - first;
                if ((found[bit / 64] >> (bit % 64)) & 1) result[jobs[k]] = proof;
            }
        });
        passes += count;
    }
    return result;
}
