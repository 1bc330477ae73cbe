// ============================================================================
// fsim_shift.cpp : shift-time values, shift-acting faults, chain inversions
// ============================================================================
#include "fsim_shift.hpp"

#include <algorithm>
#include <limits>

#include "fsim_threads.hpp"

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

namespace {

bool is_zero(Word3 value) { return value.zero & 1; }
bool is_one(Word3 value) { return value.one & 1; }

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
            value[node.output] = evaluate_gate<Word3>(model, node, get);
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

// Structural fan-in that leaves out the GATE pin of a clock gate whose SCE
// is 1 in shift: the latch does not depend on it.
std::vector<uint8_t> shift_fan_in(const Model& model, const std::vector<int>& seeds, const std::vector<Word3>& constant)
{
    std::vector<uint8_t> member(model.signal_count, 0);
    std::vector<int> stack;
    auto add = [&](int sig) {
        if (sig >= 0 && !member[sig]) {
            member[sig] = 1;
            stack.push_back(sig);
        }
    };
    for (int sig : seeds) add(sig);
    while (!stack.empty()) {
        int sig = stack.back();
        stack.pop_back();
        if (model.driver[sig] != Driver::Node) continue;
        const Node& node = model.nodes[model.driver_index[sig]];
        const int* in = model.inputs_of(node);
        for (int i = 0; i < node.count; ++i)
            if (!(node.op == Op::ClockGate && i == 1 && is_one(constant[in[2]]))) add(in[i]);
    }
    return member;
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
        // an unknown shift value (2) differs from either stuck value
        int shift_value = bit_value(constant[fault.signal], 0);
        if (analysis_.observed[fault.signal]) return shift_value != fault.value;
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
                    result = evaluate_gate<Word3>(model_, node, get);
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

        // a flop without a scan enable of 1 (not on a chain) takes D in shift
        if (!is_one(constant[flop.se])) targets.push_back(flop.d);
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
    analysis.shift_cone = shift_fan_in(model, targets, constant);
    std::vector<int> enable_pins = enables;
    for (auto& gate : model.clock_gates) enable_pins.push_back(gate.sce);
    analysis.enable_cone = fan_in_closure(model, enable_pins);
    std::vector<uint8_t> reset_cone = shift_fan_in(model, resets, constant);
    analysis.reset_order = filter_order(model, reset_cone);
    for (size_t f = 0; f < model.flops.size(); ++f)
        if (reset_cone[model.flops[f].q]) analysis.reset_sources.push_back(static_cast<int>(f));
    for (int sig = 0; sig < model.signal_count; ++sig)
        if (reset_cone[sig] && model.in_clock_cone[sig]) analysis.reset_sees_clock = true;

    // moving in shift
    analysis.moving.assign(model.signal_count, 0);
    std::vector<int> stack_moving;
    for (auto& port : model.inputs)
        if (port.role == InputRole::ClockDsp || port.role == InputRole::ClockFabric || port.role == InputRole::ScanIn)
            stack_moving.push_back(port.signal);
    for (auto& flop : model.flops) stack_moving.push_back(flop.q);
    for (int sig : stack_moving) analysis.moving[sig] = 1;
    while (!stack_moving.empty()) {
        int sig = stack_moving.back();
        stack_moving.pop_back();
        for (const int* f = model.fanout.first(sig); f != model.fanout.last(sig); ++f) {
            int out = model.nodes[*f].output;
            if (!analysis.moving[out]) {
                analysis.moving[out] = 1;
                stack_moving.push_back(out);
            }
        }
    }

    // Rank of a scan-enable fault: the first flop or clock gate whose
    // enable it reaches. Sorting by it puts faults on the same enables
    // into one pass.
    int unreached = static_cast<int>(model.flops.size() + model.clock_gates.size());
    analysis.enable_rank.assign(model.signal_count, unreached);
    auto& rank = analysis.enable_rank;
    for (size_t f = 0; f < model.flops.size(); ++f)
        rank[model.flops[f].se] = std::min(rank[model.flops[f].se], static_cast<int>(f));
    for (size_t g = 0; g < model.clock_gates.size(); ++g)
        rank[model.clock_gates[g].sce] =
            std::min(rank[model.clock_gates[g].sce], static_cast<int>(model.flops.size() + g));
    for (auto n = model.order.rbegin(); n != model.order.rend(); ++n) {
        const Node& node = model.nodes[*n];
        const int* in = model.inputs_of(node);
        for (int i = 0; i < node.count; ++i) rank[in[i]] = std::min(rank[in[i]], rank[node.output]);
    }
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
