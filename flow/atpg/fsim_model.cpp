// ============================================================================
// fsim_model.cpp : model and fault list reading, levelization
// ============================================================================
#include "fsim_model.hpp"

#include <algorithm>
#include <charconv>
#include <fstream>
#include <map>
#include <sstream>
#include <unordered_set>

namespace {

// ----------------------------------------------------------------------------
// Line reading
// ----------------------------------------------------------------------------

struct LineReader {
    std::string path;
    std::ifstream stream;
    std::string text;
    int number = 0;
    std::vector<std::string> tokens;

    explicit LineReader(const std::string& file) : path(file), stream(file)
    {
        if (!stream) throw FormatError(path + ": cannot be read");
    }

    // next record, skipping blank and comment lines
    bool next()
    {
        while (std::getline(stream, text)) {
            ++number;
            if (!text.empty() && text.back() == '\r') text.pop_back();
            tokens.clear();
            std::istringstream split(text);
            std::string token;
            while (split >> token) tokens.push_back(token);
            if (tokens.empty() || tokens[0][0] == '#') continue;
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& message) const
    {
        throw FormatError(path + ":" + std::to_string(number) + ": " + message + ": '" + text + "'");
    }

    long integer(size_t index) const
    {
        if (index >= tokens.size()) fail("missing field " + std::to_string(index + 1));
        const std::string& token = tokens[index];
        long value = 0;
        auto [end, error] = std::from_chars(token.data(), token.data() + token.size(), value);
        if (error != std::errc() || end != token.data() + token.size()) fail("not an integer: " + token);
        return value;
    }
};

const std::map<std::string, Op> OPS = {
    {"BUF", Op::Buf},   {"NOT", Op::Not},       {"AND", Op::And},       {"OR", Op::Or},
    {"NAND", Op::Nand}, {"NOR", Op::Nor},       {"XOR", Op::Xor},       {"XNOR", Op::Xnor},
    {"MUX", Op::Mux},   {"CONST0", Op::Const0}, {"CONST1", Op::Const1},
};

const std::map<std::string, InputRole> INPUT_ROLES = {
    {"data", InputRole::Data},           {"clock_dsp", InputRole::ClockDsp},
    {"clock_fabric", InputRole::ClockFabric}, {"scan_en", InputRole::ScanEnable},
    {"test_mode", InputRole::TestMode},  {"reset_dsp", InputRole::ResetDsp},
    {"reset_fabric", InputRole::ResetFabric}, {"scan_in", InputRole::ScanIn},
};

const std::map<std::string, OutputRole> OUTPUT_ROLES = {
    {"data", OutputRole::Data},
    {"scan_out", OutputRole::ScanOut},
};

Adjacency build_adjacency(int count, const std::vector<std::pair<int, int>>& pairs)
{
    Adjacency list;
    list.begin.assign(count + 1, 0);
    for (auto& pair : pairs) ++list.begin[pair.first + 1];
    for (int i = 0; i < count; ++i) list.begin[i + 1] += list.begin[i];
    list.items.resize(pairs.size());
    std::vector<int> fill(list.begin.begin(), list.begin.end() - 1);
    for (auto& pair : pairs) list.items[fill[pair.first]++] = pair.second;
    return list;
}

// ----------------------------------------------------------------------------
// Levelization
// ----------------------------------------------------------------------------

void levelize(Model& model)
{
    int node_count = static_cast<int>(model.nodes.size());
    model.level.assign(model.signal_count, 0);
    std::vector<int> pending(node_count, 0);
    std::vector<int> ready;
    for (int n = 0; n < node_count; ++n) {
        const Node& node = model.nodes[n];
        std::vector<int> sources(model.inputs_of(node), model.inputs_of(node) + node.count);
        std::sort(sources.begin(), sources.end());
        sources.erase(std::unique(sources.begin(), sources.end()), sources.end());
        for (int source : sources)
            if (model.driver[source] == Driver::Node) ++pending[n];
        if (pending[n] == 0) ready.push_back(n);
    }

    // Kahn order
    std::vector<uint8_t> done(node_count, 0);
    size_t head = 0;
    while (head < ready.size()) {
        int n = ready[head++];
        done[n] = 1;
        const Node& node = model.nodes[n];
        const int* in = model.inputs_of(node);
        int level = 0;
        for (int i = 0; i < node.count; ++i) level = std::max(level, model.level[in[i]]);
        model.level[node.output] = level + 1;
        for (const int* f = model.fanout.first(node.output); f != model.fanout.last(node.output); ++f)
            if (--pending[*f] == 0) ready.push_back(*f);
    }

    // loop report
    if (static_cast<int>(ready.size()) != node_count) {
        int n = static_cast<int>(std::find(done.begin(), done.end(), 0) - done.begin());
        std::vector<uint8_t> seen(node_count, 0);
        while (!seen[n]) {
            seen[n] = 1;
            const Node& node = model.nodes[n];
            const int* in = model.inputs_of(node);
            for (int i = 0; i < node.count; ++i) {
                int source = in[i];
                if (model.driver[source] == Driver::Node && !done[model.driver_index[source]]) {
                    n = model.driver_index[source];
                    break;
                }
            }
        }
        throw FormatError("combinational loop through signal " + std::to_string(model.nodes[n].output));
    }

    model.max_level = 0;
    for (int n = 0; n < node_count; ++n) model.max_level = std::max(model.max_level, model.level[model.nodes[n].output]);
    model.order.resize(node_count);
    for (int n = 0; n < node_count; ++n) model.order[n] = n;
    std::stable_sort(model.order.begin(), model.order.end(), [&](int a, int b) {
        return model.level[model.nodes[a].output] < model.level[model.nodes[b].output];
    });
}

// ----------------------------------------------------------------------------
// Derived tables
// ----------------------------------------------------------------------------

void prepare(Model& model)
{
    int signals = model.signal_count;

    // fan-out
    std::vector<std::pair<int, int>> pairs;
    for (int n = 0; n < static_cast<int>(model.nodes.size()); ++n) {
        const Node& node = model.nodes[n];
        const int* in = model.inputs_of(node);
        for (int i = 0; i < node.count; ++i) pairs.push_back({in[i], n});
    }
    std::sort(pairs.begin(), pairs.end());
    pairs.erase(std::unique(pairs.begin(), pairs.end()), pairs.end());
    model.fanout = build_adjacency(signals, pairs);

    pairs.clear();
    for (int f = 0; f < static_cast<int>(model.flops.size()); ++f) {
        const Flop& flop = model.flops[f];
        for (int pin : {flop.clk, flop.d, flop.si, flop.se, flop.rb})
            if (pin >= 0) pairs.push_back({pin, f});
    }
    std::sort(pairs.begin(), pairs.end());
    pairs.erase(std::unique(pairs.begin(), pairs.end()), pairs.end());
    model.flop_readers = build_adjacency(signals, pairs);

    pairs.clear();
    for (int o = 0; o < static_cast<int>(model.outputs.size()); ++o)
        if (model.outputs[o].role == OutputRole::Data) pairs.push_back({model.outputs[o].signal, o});
    model.output_readers = build_adjacency(signals, pairs);

    levelize(model);

    // clock cone
    model.in_clock_cone.assign(signals, 0);
    std::vector<int> stack;
    for (auto& port : model.inputs)
        if (port.role == InputRole::ClockDsp || port.role == InputRole::ClockFabric) {
            model.in_clock_cone[port.signal] = 1;
            stack.push_back(port.signal);
        }
    while (!stack.empty()) {
        int signal = stack.back();
        stack.pop_back();
        for (const int* f = model.fanout.first(signal); f != model.fanout.last(signal); ++f) {
            int out = model.nodes[*f].output;
            if (!model.in_clock_cone[out]) {
                model.in_clock_cone[out] = 1;
                stack.push_back(out);
            }
        }
    }
    model.clock_cone_order = filter_order(model, model.in_clock_cone);

    for (int i = 0; i < static_cast<int>(model.inputs.size()); ++i)
        if (model.inputs[i].role == InputRole::Data) model.data_inputs.push_back(i);
    for (int o = 0; o < static_cast<int>(model.outputs.size()); ++o)
        if (model.outputs[o].role == OutputRole::Data) model.data_outputs.push_back(o);
    model.length = 0;
    for (auto& chain : model.chains) model.length = std::max(model.length, chain.length);
}

} // namespace

// ----------------------------------------------------------------------------
// Model reading
// ----------------------------------------------------------------------------

Model read_model(const std::string& path)
{
    LineReader reader(path);
    Model model;
    bool have_format = false;
    bool have_signals = false;
    std::map<int, int> chain_lines;

    auto signal = [&](size_t index, bool allow_none = false) {
        long value = reader.integer(index);
        if (allow_none && value == -1) return -1;
        if (value < 0 || value >= model.signal_count)
            reader.fail("signal " + std::to_string(value) + " out of range");
        return static_cast<int>(value);
    };
    auto drive = [&](int sig, Driver kind, int index) {
        if (model.driver[sig] != Driver::None) reader.fail("signal " + std::to_string(sig) + " has a second driver");
        model.driver[sig] = kind;
        model.driver_index[sig] = index;
    };
    auto expect_count = [&](size_t count) {
        if (reader.tokens.size() != count)
            reader.fail("expected " + std::to_string(count) + " fields, found " + std::to_string(reader.tokens.size()));
    };

    while (reader.next()) {
        const std::string& record = reader.tokens[0];
        if (!have_format) {
            if (reader.tokens.size() != 3 || record != "format" || reader.tokens[1] != "spectrum_engine-model" ||
                reader.tokens[2] != "1")
                reader.fail("expected 'format spectrum_engine-model 1' first");
            have_format = true;
            continue;
        }
        if (record == "signals") {
            expect_count(2);
            if (have_signals) reader.fail("second signals record");
            long count = reader.integer(1);
            if (count <= 0 || count > 100000000) reader.fail("bad signal count");
            model.signal_count = static_cast<int>(count);
            model.driver.assign(count, Driver::None);
            model.driver_index.assign(count, -1);
            have_signals = true;
            continue;
        }
        if (record == "design") {
            expect_count(2);
            model.design = reader.tokens[1];
            continue;
        }
        if (!have_signals) reader.fail("record before the signals record");

        if (record == "input") {
            expect_count(4);
            auto role = INPUT_ROLES.find(reader.tokens[3]);
            if (role == INPUT_ROLES.end()) reader.fail("unknown input role");
            int sig = signal(1);
            drive(sig, Driver::Input, static_cast<int>(model.inputs.size()));
            model.inputs.push_back({sig, reader.tokens[2], role->second});
        } else if (record == "output") {
            expect_count(4);
            auto role = OUTPUT_ROLES.find(reader.tokens[3]);
            if (role == OUTPUT_ROLES.end()) reader.fail("unknown output role");
            model.outputs.push_back({signal(1), reader.tokens[2], role->second});
        } else if (record == "gate") {
            if (reader.tokens.size() < 3) reader.fail("gate record too short");
            auto op = OPS.find(reader.tokens[2]);
            if (op == OPS.end()) reader.fail("unknown gate op");
            int count = static_cast<int>(reader.tokens.size()) - 3;
            bool valid = false;
            switch (op->second) {
            case Op::Buf:
            case Op::Not: valid = count == 1; break;
            case Op::Mux: valid = count == 3; break;
            case Op::Const0:
            case Op::Const1: valid = count == 0; break;
            default: valid = count >= 2; break;
            }
            if (!valid) reader.fail("wrong input count for " + op->first);
            int out = signal(1);
            Node node{op->second, out, static_cast<int>(model.node_inputs.size()), count, -1};
            for (int i = 0; i < count; ++i) model.node_inputs.push_back(signal(3 + i));
            drive(out, Driver::Node, static_cast<int>(model.nodes.size()));
            model.nodes.push_back(node);
        } else if (record == "flop") {
            expect_count(10);
            Flop flop{reader.tokens[1], static_cast<int>(reader.integer(2)), static_cast<int>(reader.integer(3)),
                      signal(4), signal(5), signal(6), signal(7), signal(8), signal(9, true)};
            if (flop.chain < -1) reader.fail("bad chain index");
            drive(flop.q, Driver::Flop, static_cast<int>(model.flops.size()));
            model.flops.push_back(flop);
        } else if (record == "clock_gate") {
            expect_count(6);
            ClockGate gate{reader.tokens[1], signal(2), signal(3), signal(4), signal(5)};
            int index = static_cast<int>(model.clock_gates.size());
            Node node{Op::ClockGate, gate.gclk, static_cast<int>(model.node_inputs.size()), 3, index};
            model.node_inputs.push_back(gate.clk);
            model.node_inputs.push_back(gate.gate);
            model.node_inputs.push_back(gate.sce);
            drive(gate.gclk, Driver::Node, static_cast<int>(model.nodes.size()));
            model.nodes.push_back(node);
            model.clock_gates.push_back(gate);
        } else if (record == "sram") {
            if (reader.tokens.size() < 4 || reader.tokens[2] != "outputs") reader.fail("expected 'sram <name> outputs'");
            Sram sram{reader.tokens[1], {}, {}};
            int index = static_cast<int>(model.srams.size());
            bool in_inputs = false;
            for (size_t i = 3; i < reader.tokens.size(); ++i) {
                if (reader.tokens[i] == "inputs") {
                    if (in_inputs) reader.fail("second 'inputs' keyword");
                    in_inputs = true;
                    continue;
                }
                int sig = signal(i);
                if (in_inputs) {
                    sram.inputs.push_back(sig);
                } else {
                    drive(sig, Driver::Sram, index);
                    sram.outputs.push_back(sig);
                }
            }
            if (!in_inputs) reader.fail("missing 'inputs' keyword");
            model.srams.push_back(sram);
        } else if (record == "chain") {
            expect_count(6);
            long index = reader.integer(1);
            long length = reader.integer(2);
            long inversions = reader.integer(5);
            if (index < 0 || index > 100000) reader.fail("bad chain index");
            if (length <= 0) reader.fail("bad chain length");
            if (inversions != 0 && inversions != 1) reader.fail("inversions must be 0 or 1");
            if (chain_lines.count(index)) reader.fail("second record of chain " + std::to_string(index));
            chain_lines[index] = reader.number;
            if (static_cast<long>(model.chains.size()) <= index) model.chains.resize(index + 1);
            Chain& chain = model.chains[index];
            chain.length = static_cast<int>(length);
            chain.scan_in = signal(3);
            chain.scan_out = signal(4);
            chain.inversions = static_cast<int>(inversions);
        } else if (record == "site") {
            if (reader.tokens.size() != 4) reader.fail("expected 4 fields");
            signal(1);
        } else {
            reader.fail("unknown record");
        }
    }
    if (!have_format) throw FormatError(path + ": empty model");
    if (!have_signals) throw FormatError(path + ": no signals record");

    // completeness
    for (int sig = 0; sig < model.signal_count; ++sig)
        if (model.driver[sig] == Driver::None) throw FormatError(path + ": signal " + std::to_string(sig) + " has no driver");
    for (int c = 0; c < static_cast<int>(model.chains.size()); ++c) {
        if (!chain_lines.count(c)) throw FormatError(path + ": chain " + std::to_string(c) + " has no chain record");
        Chain& chain = model.chains[c];
        if (model.driver[chain.scan_in] != Driver::Input ||
            model.inputs[model.driver_index[chain.scan_in]].role != InputRole::ScanIn)
            throw FormatError(path + ": chain " + std::to_string(c) + " scan-in signal is not a scan_in input");
        chain.flops.assign(chain.length, -1);
    }
    for (int f = 0; f < static_cast<int>(model.flops.size()); ++f) {
        const Flop& flop = model.flops[f];
        if (flop.chain < 0) continue;
        if (flop.chain >= static_cast<int>(model.chains.size()))
            throw FormatError(path + ": flop " + flop.name + " on undeclared chain " + std::to_string(flop.chain));
        Chain& chain = model.chains[flop.chain];
        if (flop.position < 0 || flop.position >= chain.length)
            throw FormatError(path + ": flop " + flop.name + " position out of the chain's length");
        if (chain.flops[flop.position] >= 0)
            throw FormatError(path + ": flop " + flop.name + " shares chain " + std::to_string(flop.chain) +
                              " position " + std::to_string(flop.position));
        chain.flops[flop.position] = f;
    }
    for (int c = 0; c < static_cast<int>(model.chains.size()); ++c)
        for (int p = 0; p < model.chains[c].length; ++p)
            if (model.chains[c].flops[p] < 0)
                throw FormatError(path + ": chain " + std::to_string(c) + " position " + std::to_string(p) + " has no flop");

    prepare(model);
    return model;
}

// ----------------------------------------------------------------------------
// Fault list
// ----------------------------------------------------------------------------

std::vector<Fault> read_faults(const std::string& path, const Model& model)
{
    LineReader reader(path);
    std::vector<Fault> faults;
    std::unordered_set<std::string> ids;
    while (reader.next()) {
        if (reader.tokens[0] != "fault" || reader.tokens.size() != 4) reader.fail("expected 'fault <id> <sig> <0|1>'");
        long sig = reader.integer(2);
        if (sig < 0 || sig >= model.signal_count) reader.fail("signal out of range");
        const std::string& value = reader.tokens[3];
        if (value != "0" && value != "1") reader.fail("stuck value must be 0 or 1");
        if (!ids.insert(reader.tokens[1]).second) reader.fail("second fault with id " + reader.tokens[1]);
        faults.push_back({reader.tokens[1], static_cast<int>(sig), value == "1" ? 1 : 0});
    }
    return faults;
}

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------

int Model::find_input(const std::string& name) const
{
    for (int i = 0; i < static_cast<int>(inputs.size()); ++i)
        if (inputs[i].name == name) return i;
    return -1;
}

const char* role_name(InputRole role)
{
    for (auto& entry : INPUT_ROLES)
        if (entry.second == role) return entry.first.c_str();
    return "?";
}

std::vector<int> filter_order(const Model& model, const std::vector<uint8_t>& member)
{
    std::vector<int> result;
    for (int n : model.order)
        if (member[model.nodes[n].output]) result.push_back(n);
    return result;
}

std::vector<uint8_t> fan_in_closure(const Model& model, const std::vector<int>& seeds)
{
    std::vector<uint8_t> member(model.signal_count, 0);
    std::vector<int> stack;
    for (int sig : seeds)
        if (sig >= 0 && !member[sig]) {
            member[sig] = 1;
            stack.push_back(sig);
        }
    while (!stack.empty()) {
        int sig = stack.back();
        stack.pop_back();
        if (model.driver[sig] != Driver::Node) continue;
        const Node& node = model.nodes[model.driver_index[sig]];
        const int* in = model.inputs_of(node);
        for (int i = 0; i < node.count; ++i)
            if (!member[in[i]]) {
                member[in[i]] = 1;
                stack.push_back(in[i]);
            }
    }
    return member;
}
