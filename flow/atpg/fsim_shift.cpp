// ============================================================================
// fsim_shift.cpp : shift-time analysis and the chain test
// ============================================================================
#include "fsim_shift.hpp"

#include <algorithm>
#include <limits>

#include "fsim_threads.hpp"

namespace {

constexpr int SETTLE_ROUNDS = 32;

bool is_zero(Word3 value) { return value.zero & 1; }
bool is_one(Word3 value) { return value.one & 1; }

Word3 shift_input(InputRole role, Word3 clock, Word3 scan)
{
    switch (role) {
    case InputRole::Data: return word_zero();
    case InputRole::ClockDsp:
    case InputRole::ClockFabric: return clock;
    case InputRole::ScanEnable:
    case InputRole::TestMode:
    case InputRole::ResetDsp:
    case InputRole::ResetFabric: return word_one();
    case InputRole::ScanIn: return scan;
    }
    return word_x();
}

// Steady values under the shift conditions; the clock gate latch holds
// GATE | SCE from the low phase.
std::vector<Word3> shift_values(const Model& model, Word3 flop, Word3 scan, Word3 clock)
{
    std::vector<Word3> value(model.signal_count, word_x());
    for (auto& port : model.inputs) value[port.signal] = shift_input(port.role, clock, scan);
    for (auto& entry : model.flops) value[entry.q] = flop;
    auto get = [&](int sig) { return value[sig]; };
    for (int n : model.order) {
        const Node& node = model.nodes[n];
        if (node.op == Op::ClockGate) {
            const int* in = model.inputs_of(node);
            value[node.output] = and3(value[in[0]], or3(value[in[1]], value[in[2]]));
        } else {
            value[node.output] = evaluate_gate(model, node, get);
        }
    }
    return value;
}

// input `index` of a node cannot pass a change under the shift constants
bool blocked(const Model& model, const Node& node, int index, const std::vector<Word3>& constant)
{
    const int* in = model.inputs_of(node);
    switch (node.op) {
    case Op::And:
    case Op::Nand:
        for (int i = 0; i < node.count; ++i)
            if (i != index && is_zero(constant[in[i]])) return true;
        return false;
    case Op::Or:
    case Op::Nor:
        for (int i = 0; i < node.count; ++i)
            if (i != index && is_one(constant[in[i]])) return true;
        return false;
    case Op::Mux: {
        Word3 select = constant[in[0]], low = constant[in[1]], high = constant[in[2]];
        if (index == 1) return is_one(select);
        if (index == 2) return is_zero(select);
        return (is_zero(low) && is_zero(high)) || (is_one(low) && is_one(high));
    }
    case Op::ClockGate:
        if (index == 1) return is_one(constant[in[2]]);
        if (index == 2) return is_one(constant[in[1]]);
        return false;
    default: return false;
    }
}

// ----------------------------------------------------------------------------
// Constant propagation of one fault in shift
// ----------------------------------------------------------------------------

class ConstantPropagator {
public:
    ConstantPropagator(const Model& model, const ShiftAnalysis& analysis)
        : model_(model),
          analysis_(analysis),
          value_(model.signal_count),
          stamp_(model.signal_count, 0),
          queued_(model.nodes.size(), 0),
          buckets_(model.max_level + 1)
    {
    }

    bool acts(const Fault& fault)
    {
        const auto& constant = analysis_.constant;
        int shift_value = bit_value(constant[fault.signal], 0);
        if (analysis_.observed[fault.signal]) return shift_value == 2 || shift_value != fault.value;
        if (shift_value == 2 || shift_value == fault.value) return false;

        // The site is constant in shift but not on an observed path; follow
        // the changed constants to see whether they reach one.
        if (serial_ == std::numeric_limits<uint32_t>::max()) {
            std::fill(stamp_.begin(), stamp_.end(), 0);
            std::fill(queued_.begin(), queued_.end(), 0);
            serial_ = 0;
        }
        ++serial_;
        int first = model_.max_level + 1, last = -1;
        auto get = [&](int sig) { return stamp_[sig] == serial_ ? value_[sig] : constant[sig]; };
        auto store = [&](int sig, Word3 value) {
            value_[sig] = value;
            stamp_[sig] = serial_;
            for (const int* f = model_.fanout.first(sig); f != model_.fanout.last(sig); ++f) {
                if (queued_[*f] == serial_) continue;
                queued_[*f] = serial_;
                int level = model_.level[model_.nodes[*f].output];
                buckets_[level].push_back(*f);
                first = std::min(first, level);
                last = std::max(last, level);
            }
        };
        store(fault.signal, word_constant(fault.value));
        bool reached = false;
        for (int level = first; level <= last; ++level) {
            auto& bucket = buckets_[level];
            for (size_t k = 0; k < bucket.size() && !reached; ++k) {
                const Node& node = model_.nodes[bucket[k]];
                if (node.output == fault.signal) continue;
                Word3 result;
                if (node.op == Op::ClockGate) {
                    const int* in = model_.inputs_of(node);
                    result = and3(get(in[0]), or3(get(in[1]), get(in[2])));
                } else {
                    result = evaluate_gate(model_, node, get);
                }
                if (result != constant[node.output]) {
                    if (analysis_.observed[node.output]) reached = true;
                    store(node.output, result);
                }
            }
            bucket.clear();
        }
        return reached;
    }

private:
    const Model& model_;
    const ShiftAnalysis& analysis_;
    std::vector<Word3> value_;
    std::vector<uint32_t> stamp_;
    std::vector<uint32_t> queued_;
    std::vector<std::vector<int>> buckets_;
    uint32_t serial_ = 0;
};

} // namespace

// ----------------------------------------------------------------------------
// Shift analysis
// ----------------------------------------------------------------------------

ShiftAnalysis analyse_shift(const Model& model)
{
    ShiftAnalysis analysis;
    analysis.constant = shift_values(model, word_x(), word_x(), word_x());
    const auto& constant = analysis.constant;

    // shift targets
    std::vector<int> targets, enables, resets;
    for (size_t f = 0; f < model.flops.size(); ++f) {
        const Flop& flop = model.flops[f];
        targets.insert(targets.end(), {flop.si, flop.se, flop.clk});
        enables.push_back(flop.se);
        if (flop.rb >= 0) {
            targets.push_back(flop.rb);
            resets.push_back(flop.rb);
            analysis.reset_flops.push_back(static_cast<int>(f));
        }
    }
    for (auto& gate : model.clock_gates) targets.insert(targets.end(), {gate.clk, gate.sce});
    for (auto& chain : model.chains) targets.push_back(chain.scan_out);
    for (auto& port : model.outputs)
        if (port.role == OutputRole::ScanOut) targets.push_back(port.signal);

    // observed in shift: backwards through inputs that no constant blocks
    analysis.observed.assign(model.signal_count, 0);
    std::vector<int> stack;
    for (int sig : targets)
        if (!analysis.observed[sig]) {
            analysis.observed[sig] = 1;
            stack.push_back(sig);
        }
    while (!stack.empty()) {
        int sig = stack.back();
        stack.pop_back();
        if (model.driver[sig] != Driver::Node) continue;
        const Node& node = model.nodes[model.driver_index[sig]];
        const int* in = model.inputs_of(node);
        for (int i = 0; i < node.count; ++i) {
            if (analysis.observed[in[i]] || blocked(model, node, i, constant)) continue;
            analysis.observed[in[i]] = 1;
            stack.push_back(in[i]);
        }
    }

    // evaluation sets
    analysis.enable_cone = fan_in_closure(model, enables);
    std::vector<uint8_t> reduced = fan_in_closure(model, targets);
    analysis.reduced_order = filter_order(model, reduced);
    std::vector<uint8_t> reduced_clock(model.signal_count, 0);
    for (int sig = 0; sig < model.signal_count; ++sig) reduced_clock[sig] = reduced[sig] && model.in_clock_cone[sig];
    analysis.reduced_clock_order = filter_order(model, reduced_clock);
    analysis.reset_order = filter_order(model, fan_in_closure(model, resets));
    return analysis;
}

std::vector<uint8_t> classify_shift_faults(const Model& model, const ShiftAnalysis& analysis,
                                           const std::vector<Fault>& faults, int threads)
{
    std::vector<uint8_t> acts(faults.size(), 0);
    constexpr int CHUNK = 1024;
    int tasks = static_cast<int>((faults.size() + CHUNK - 1) / CHUNK);
    int workers = std::max(1, std::min(threads, tasks));
    std::vector<ConstantPropagator> propagators;
    for (int w = 0; w < workers; ++w) propagators.emplace_back(model, analysis);
    run_parallel(workers, tasks, [&](int task, int worker) {
        size_t end = std::min(faults.size(), size_t(task + 1) * CHUNK);
        for (size_t i = size_t(task) * CHUNK; i < end; ++i) acts[i] = propagators[worker].acts(faults[i]);
    });
    return acts;
}

// ----------------------------------------------------------------------------
// Chain inversions
// ----------------------------------------------------------------------------

ChainPlan plan_chains(const Model& model)
{
    // bit 0: every flop and scan input at 0, bit 1: all at 1
    Word3 pattern{2, 1};
    std::vector<Word3> value = shift_values(model, pattern, pattern, word_zero());
    ChainPlan plan;
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        std::vector<uint8_t> link(chain.length + 1, 0);
        for (int p = 0; p <= chain.length; ++p) {
            int sig = p < chain.length ? model.flops[chain.flops[p]].si : chain.scan_out;
            int low = bit_value(value[sig], 0), high = bit_value(value[sig], 1);
            if (low == 0 && high == 1) {
                link[p] = 0;
            } else if (low == 1 && high == 0) {
                link[p] = 1;
            } else {
                std::string from = p == 0 ? "scan_in" : "position " + std::to_string(p - 1);
                std::string to = p < chain.length ? "position " + std::to_string(p) : "scan_out";
                plan.problems.push_back("chain " + std::to_string(c) + ": " + to + " does not follow " + from +
                                        " in shift");
            }
        }
        std::vector<uint8_t> in(chain.length), out(chain.length);
        int parity = 0;
        for (int p = 0; p < chain.length; ++p) in[p] = static_cast<uint8_t>(parity ^= link[p]);
        parity = link[chain.length];
        for (int p = chain.length - 1; p >= 0; --p) {
            out[p] = static_cast<uint8_t>(parity);
            parity ^= link[p];
        }
        int total = (in[chain.length - 1] ^ out[chain.length - 1]) & 1;
        if (total != chain.inversions)
            plan.problems.push_back("chain " + std::to_string(c) + ": the model gives " +
                                    std::to_string(chain.inversions) + " inversions, the shift path has " +
                                    std::to_string(total));
        plan.parity_in.push_back(in);
        plan.parity_out.push_back(out);
    }
    return plan;
}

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
          slot_(model_.signal_count, -1)
    {
        for (auto& port : model_.inputs)
            if (port.role == InputRole::ClockDsp || port.role == InputRole::ClockFabric) clocks_.push_back(port.signal);
    }

    // Returns false where a reduced run saw a scan enable other than 1 and
    // must be repeated in full.
    bool run(const std::vector<const Fault*>& faults, bool full, uint64_t& detected,
             std::vector<std::vector<Word3>>* strobes)
    {
        const Model& model = model_;
        const auto& order = full ? model.order : analysis_.reduced_order;
        const auto& clock_order = full ? model.clock_cone_order : analysis_.reduced_clock_order;
        int length = model.length;
        uint64_t all_faults = faults.size() >= 64 ? ALL_BITS : ((uint64_t(1) << faults.size()) - 1);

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
                ones_.push_back(0);
                zeros_.push_back(0);
            }
            (faults[b]->value ? ones_ : zeros_)[slot_[sig]] |= uint64_t(1) << b;
        }

        // start: state unknown
        std::fill(value_.begin(), value_.end(), word_x());
        std::fill(state_.begin(), state_.end(), word_x());
        std::fill(latch_.begin(), latch_.end(), word_x());
        for (auto& port : model.inputs) drive(port.signal, shift_input(port.role, word_zero(), word_zero()));
        for (auto& sram : model.srams)
            for (int sig : sram.outputs) drive(sig, word_x());
        for (auto& flop : model.flops) drive(flop.q, word_x());

        detected = 0;
        for (int cycle = 0; cycle < 2 * length; ++cycle) {
            // low phase
            for (size_t c = 0; c < model.chains.size(); ++c) {
                Word3 scan = cycle < length ? word_constant(test_.scan_in_bits_[c][cycle]) : word_x();
                drive(model.chains[c].scan_in, scan);
            }
            for (int sig : clocks_) drive(sig, word_zero());
            evaluate(order);
            if (settle()) evaluate(order);

            // strobe
            if (cycle >= length) {
                int unload = cycle - length;
                for (size_t c = 0; c < model.chains.size(); ++c) {
                    const Chain& chain = model.chains[c];
                    if (unload >= chain.length) continue;
                    Word3 observed = value_[chain.scan_out];
                    detected |= differing_bits(word_constant(test_.expected_[c][unload]), observed);
                    if (strobes) (*strobes)[c][unload] = observed;
                }
                if (!strobes && (detected & all_faults) == all_faults) break;
            }

            // values taken at the edge
            for (size_t f = 0; f < model.flops.size(); ++f) {
                const Flop& flop = model.flops[f];
                Word3 enable = value_[flop.se];
                if (!full && enable.one != ALL_BITS) return false;
                data_[f] = mux3(enable, full ? value_[flop.d] : word_x(), value_[flop.si]);
                clock_low_[f] = value_[flop.clk];
            }

            // high phase and edge
            for (int sig : clocks_) drive(sig, word_one());
            evaluate(clock_order);
            for (size_t f = 0; f < model.flops.size(); ++f) {
                const Flop& flop = model.flops[f];
                Word3 edge = and3(not3(clock_low_[f]), value_[flop.clk]);
                state_[f] = mux3(edge, state_[f], data_[f]);
                drive(flop.q, state_[f]);
            }
            evaluate(analysis_.reset_order);
            settle();
        }
        detected &= all_faults;
        return true;
    }

private:
    const ChainTest& test_;
    const Model& model_;
    const ShiftAnalysis& analysis_;
    std::vector<Word3> value_;
    std::vector<Word3> state_;
    std::vector<Word3> latch_;
    std::vector<Word3> data_;
    std::vector<Word3> clock_low_;
    std::vector<int> slot_;
    std::vector<int> injected_;
    std::vector<uint64_t> ones_;
    std::vector<uint64_t> zeros_;
    std::vector<int> clocks_;

    void drive(int sig, Word3 value)
    {
        int slot = slot_[sig];
        value_[sig] = slot < 0 ? value : force_bits(value, ones_[slot], zeros_[slot]);
    }

    void evaluate(const std::vector<int>& order)
    {
        const Model& model = model_;
        auto get = [&](int sig) { return value_[sig]; };
        for (int n : order) {
            const Node& node = model.nodes[n];
            Word3 result;
            if (node.op == Op::ClockGate) {
                const int* in = model.inputs_of(node);
                Word3& latch = latch_[node.clock_gate];
                latch = clock_gate_latch(value_[in[0]], value_[in[1]], value_[in[2]], latch);
                result = and3(value_[in[0]], latch);
            } else {
                result = evaluate_gate(model, node, get);
            }
            drive(node.output, result);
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
                const Flop& flop = model_.flops[f];
                Word3 next = and3(state_[f], value_[flop.rb]);
                if (next == state_[f]) continue;
                if (round == SETTLE_ROUNDS) {
                    uint64_t moving = (next.one ^ state_[f].one) | (next.zero ^ state_[f].zero);
                    next = {state_[f].one & ~moving, state_[f].zero & ~moving};
                }
                state_[f] = next;
                drive(flop.q, next);
                changed = true;
            }
            if (!changed) break;
            changed_any = true;
            if (round == SETTLE_ROUNDS) break;
            evaluate(analysis_.reset_order);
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
    }
}

void ChainTest::check_fault_free() const
{
    ShiftMachine machine(*this);
    std::vector<std::vector<Word3>> strobes;
    for (auto& chain : model_.chains) strobes.emplace_back(chain.length, word_x());
    uint64_t detected = 0;
    machine.run({}, true, detected, &strobes);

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
                                         int threads, int* full_passes) const
{
    // scan-enable faults first so that they share the full passes
    std::vector<int> queue;
    for (int i : selected)
        if (analysis_.enable_cone[faults[i].signal]) queue.push_back(i);
    int enable_count = static_cast<int>(queue.size());
    for (int i : selected)
        if (!analysis_.enable_cone[faults[i].signal]) queue.push_back(i);

    int passes = static_cast<int>((queue.size() + 63) / 64);
    std::vector<uint64_t> detected(passes, 0);
    std::vector<uint8_t> full_run(passes, 0);
    int workers = std::max(1, std::min(threads, passes));
    std::vector<ShiftMachine> machines;
    for (int w = 0; w < workers; ++w) machines.emplace_back(*this);
    run_parallel(workers, passes, [&](int pass, int worker) {
        std::vector<const Fault*> group;
        for (int k = pass * 64; k < std::min<int>(queue.size(), pass * 64 + 64); ++k) group.push_back(&faults[queue[k]]);
        bool full = pass * 64 < enable_count;
        if (!full && !machines[worker].run(group, false, detected[pass], nullptr)) full = true;
        if (full) machines[worker].run(group, true, detected[pass], nullptr);
        full_run[pass] = full;
    });

    std::vector<uint8_t> result(faults.size(), 0);
    for (size_t k = 0; k < queue.size(); ++k) result[queue[k]] = (detected[k / 64] >> (k % 64)) & 1;
    if (full_passes) *full_passes = static_cast<int>(std::count(full_run.begin(), full_run.end(), 1));
    return result;
}
