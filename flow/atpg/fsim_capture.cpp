// ============================================================================
// fsim_capture.cpp : capture and reset cycle simulation, good and faulty
// ============================================================================
#include "fsim_capture.hpp"

#include <algorithm>
#include <limits>

// ----------------------------------------------------------------------------
// Pattern block
// ----------------------------------------------------------------------------

CaptureBlock make_block(const Model& model, const std::vector<const Pattern*>& patterns)
{
    CaptureBlock block;
    block.count = static_cast<int>(patterns.size());
    block.valid = block.count >= 64 ? ALL_BITS : ((uint64_t(1) << block.count) - 1);
    block.state.assign(model.flops.size(), word_x());
    block.input_low.assign(model.inputs.size(), word_zero());
    block.input_high.assign(model.inputs.size(), word_zero());

    // loads
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        for (int p = 0; p < chain.length; ++p) {
            uint64_t bits = 0;
            for (int b = 0; b < block.count; ++b) bits |= uint64_t(patterns[b]->load[c][p] & 1) << b;
            block.state[chain.flops[p]] = word_of_bits(bits);
        }
    }

    // inputs by role
    std::vector<uint64_t> data(model.inputs.size(), 0), selected(model.inputs.size(), 0);
    for (int b = 0; b < block.count; ++b) {
        const Pattern& pattern = *patterns[b];
        for (size_t i = 0; i < model.data_inputs.size(); ++i)
            data[model.data_inputs[i]] |= uint64_t(pattern.in[i] & 1) << b;
        if (pattern.port >= 0) selected[pattern.port] |= uint64_t(1) << b;
        if (pattern.kind == PatternKind::Capture) block.strobed |= uint64_t(1) << b;
    }
    for (size_t i = 0; i < model.inputs.size(); ++i) {
        Word3 low = word_zero(), high = word_zero();
        switch (model.inputs[i].role) {
        case InputRole::Data: low = high = word_of_bits(data[i]); break;
        case InputRole::ClockDsp:
        case InputRole::ClockFabric: high = word_of_bits(selected[i]); break;
        case InputRole::ResetDsp:
        case InputRole::ResetFabric: low = high = word_of_bits(~selected[i]); break;
        case InputRole::TestMode: low = high = word_one(); break;
        case InputRole::ScanEnable:
        case InputRole::ScanIn: break;
        }
        block.input_low[i] = low;
        block.input_high[i] = high;
    }
    return block;
}

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

void simulate_good(const Model& model, const CaptureBlock& block, GoodCapture& good)
{
    good.low.assign(model.signal_count, word_x());
    good.high.assign(model.signal_count, word_x());
    good.latch.assign(model.clock_gates.size(), word_x());
    good.next.assign(model.flops.size(), word_x());
    auto& low = good.low;
    auto& high = good.high;

    // sources
    for (size_t i = 0; i < model.inputs.size(); ++i) {
        int sig = model.inputs[i].signal;
        low[sig] = block.input_low[i];
        high[sig] = block.input_high[i];
    }
    for (size_t f = 0; f < model.flops.size(); ++f) low[model.flops[f].q] = block.state[f];

    // low phase
    auto low_value = [&](int sig) { return low[sig]; };
    for (int n : model.order) {
        const Node& node = model.nodes[n];
        if (node.op == Op::ClockGate) {
            const int* in = model.inputs_of(node);
            Word3 latch = clock_gate_latch(low[in[0]], low[in[1]], low[in[2]], word_x());
            good.latch[node.clock_gate] = latch;
            low[node.output] = and3(low[in[0]], latch);
        } else {
            low[node.output] = evaluate_gate<Word3>(model, node, low_value);
        }
    }

    // high phase, clock network only
    const auto& cone = model.in_clock_cone;
    auto high_value = [&](int sig) { return cone[sig] ? high[sig] : low[sig]; };
    for (int n : model.clock_cone_order) {
        const Node& node = model.nodes[n];
        if (node.op == Op::ClockGate) {
            const int* in = model.inputs_of(node);
            Word3 clock = high_value(in[0]);
            Word3 latch = clock_gate_latch(clock, high_value(in[1]), high_value(in[2]), good.latch[node.clock_gate]);
            high[node.output] = and3(clock, latch);
        } else {
            high[node.output] = evaluate_gate<Word3>(model, node, high_value);
        }
    }

    // next state
    for (size_t f = 0; f < model.flops.size(); ++f) {
        const Flop& flop = model.flops[f];
        Word3 reset = flop.rb >= 0 ? low[flop.rb] : word_one();
        Word3 edge = and3(not3(low[flop.clk]), high_value(flop.clk));
        Word3 data = mux3(low[flop.se], low[flop.d], low[flop.si]);
        good.next[f] = and3(reset, mux3(edge, block.state[f], data));
    }
}

void fill_expected(const Model& model, const CaptureBlock& block, const GoodCapture& good, int bit, Pattern& pattern)
{
    pattern.out.assign(model.data_outputs.size(), 2);
    if ((block.strobed >> bit) & 1)
        for (size_t o = 0; o < model.data_outputs.size(); ++o)
            pattern.out[o] = static_cast<uint8_t>(bit_value(good.low[model.outputs[model.data_outputs[o]].signal], bit));
    pattern.unload.assign(model.chains.size(), {});
    for (size_t c = 0; c < model.chains.size(); ++c) {
        const Chain& chain = model.chains[c];
        pattern.unload[c].resize(chain.length);
        for (int p = 0; p < chain.length; ++p)
            pattern.unload[c][p] = static_cast<uint8_t>(bit_value(good.next[chain.flops[p]], bit));
    }
}

// ----------------------------------------------------------------------------
// Faulty machine
// ----------------------------------------------------------------------------

CaptureFaultSimulator::CaptureFaultSimulator(const Model& model)
    : model_(model),
      low_(model.signal_count),
      high_(model.signal_count),
      low_stamp_(model.signal_count, 0),
      high_stamp_(model.signal_count, 0),
      queued_stamp_(model.nodes.size(), 0),
      flop_stamp_(model.flops.size(), 0),
      buckets_(model.max_level + 1)
{
}

void CaptureFaultSimulator::next_stamp()
{
    if (stamp_ == std::numeric_limits<uint32_t>::max()) {
        std::fill(low_stamp_.begin(), low_stamp_.end(), 0);
        std::fill(high_stamp_.begin(), high_stamp_.end(), 0);
        std::fill(flop_stamp_.begin(), flop_stamp_.end(), 0);
        stamp_ = 0;
    }
    ++stamp_;
}

void CaptureFaultSimulator::begin_queue()
{
    if (queue_serial_ == std::numeric_limits<uint32_t>::max()) {
        std::fill(queued_stamp_.begin(), queued_stamp_.end(), 0);
        queue_serial_ = 0;
    }
    ++queue_serial_;
    first_level_ = model_.max_level + 1;
    last_level_ = -1;
}

void CaptureFaultSimulator::schedule(int node)
{
    if (queued_stamp_[node] == queue_serial_) return;
    queued_stamp_[node] = queue_serial_;
    int level = model_.level[model_.nodes[node].output];
    buckets_[level].push_back(node);
    first_level_ = std::min(first_level_, level);
    last_level_ = std::max(last_level_, level);
}

Detection CaptureFaultSimulator::run(const CaptureBlock& block, const GoodCapture& good, int site, int value)
{
    const Model& model = model_;
    const auto& cone = model.in_clock_cone;
    Word3 stuck = word_constant(value);
    bool site_in_cone = cone[site] != 0;

    // activation
    uint64_t active = differing_bits(good.low[site], stuck);
    if (site_in_cone) active |= differing_bits(good.high[site], stuck);
    if (!(active & block.valid)) return {};

    next_stamp();
    touched_low_.clear();
    touched_high_.clear();
    auto low_value = [&](int sig) { return low_stamp_[sig] == stamp_ ? low_[sig] : good.low[sig]; };
    auto high_value = [&](int sig) {
        if (!cone[sig]) return low_value(sig);
        return high_stamp_[sig] == stamp_ ? high_[sig] : good.high[sig];
    };
    auto schedule_fanout = [&](int sig) {
        for (const int* f = model.fanout.first(sig); f != model.fanout.last(sig); ++f) schedule(*f);
    };

    // low phase
    begin_queue();
    if (good.low[site] != stuck) {
        low_[site] = stuck;
        low_stamp_[site] = stamp_;
        touched_low_.push_back(site);
        schedule_fanout(site);
    }
    for (int level = first_level_; level <= last_level_; ++level) {
        auto& bucket = buckets_[level];
        for (size_t k = 0; k < bucket.size(); ++k) {
            const Node& node = model.nodes[bucket[k]];
            if (node.output == site) continue;
            Word3 result;
            if (node.op == Op::ClockGate) {
                const int* in = model.inputs_of(node);
                Word3 clock = low_value(in[0]);
                result = and3(clock, clock_gate_latch(clock, low_value(in[1]), low_value(in[2]), word_x()));
            } else {
                result = evaluate_gate<Word3>(model, node, low_value);
            }
            if (result != good.low[node.output]) {
                low_[node.output] = result;
                low_stamp_[node.output] = stamp_;
                touched_low_.push_back(node.output);
                schedule_fanout(node.output);
            }
        }
        bucket.clear();
    }

    // high phase, where the clock network sees the fault
    begin_queue();
    for (int sig : touched_low_)
        for (const int* f = model.fanout.first(sig); f != model.fanout.last(sig); ++f)
            if (cone[model.nodes[*f].output]) schedule(*f);
    if (site_in_cone && good.high[site] != stuck) {
        high_[site] = stuck;
        high_stamp_[site] = stamp_;
        touched_high_.push_back(site);
        schedule_fanout(site);
    }
    for (int level = first_level_; level <= last_level_; ++level) {
        auto& bucket = buckets_[level];
        for (size_t k = 0; k < bucket.size(); ++k) {
            const Node& node = model.nodes[bucket[k]];
            if (node.output == site) continue;
            Word3 result;
            if (node.op == Op::ClockGate) {
                const int* in = model.inputs_of(node);
                Word3 latch_low =
                    clock_gate_latch(low_value(in[0]), low_value(in[1]), low_value(in[2]), word_x());
                Word3 clock = high_value(in[0]);
                result = and3(clock, clock_gate_latch(clock, high_value(in[1]), high_value(in[2]), latch_low));
            } else {
                result = evaluate_gate<Word3>(model, node, high_value);
            }
            if (result != good.high[node.output]) {
                high_[node.output] = result;
                high_stamp_[node.output] = stamp_;
                touched_high_.push_back(node.output);
                schedule_fanout(node.output);
            }
        }
        bucket.clear();
    }

    // observation
    Detection result;
    for (int sig : touched_low_)
        for (const int* o = model.output_readers.first(sig); o != model.output_readers.last(sig); ++o) {
            Word3 faulty = low_[sig];
            result.detected |= differing_bits(good.low[sig], faulty) & block.strobed;
            result.possible |= possible_bits(good.low[sig], faulty) & block.strobed;
        }
    auto observe_flops = [&](int sig) {
        for (const int* r = model.flop_readers.first(sig); r != model.flop_readers.last(sig); ++r) {
            int f = *r;
            if (flop_stamp_[f] == stamp_) continue;
            flop_stamp_[f] = stamp_;
            const Flop& flop = model.flops[f];
            if (flop.chain < 0) continue;
            Word3 reset = flop.rb >= 0 ? low_value(flop.rb) : word_one();
            Word3 edge = and3(not3(low_value(flop.clk)), high_value(flop.clk));
            Word3 data = mux3(low_value(flop.se), low_value(flop.d), low_value(flop.si));
            Word3 next = and3(reset, mux3(edge, block.state[f], data));
            result.detected |= differing_bits(good.next[f], next);
            result.possible |= possible_bits(good.next[f], next);
        }
    };
    for (int sig : touched_low_) observe_flops(sig);
    for (int sig : touched_high_) observe_flops(sig);
    result.detected &= block.valid;
    result.possible &= block.valid & ~result.detected;
    return result;
}
