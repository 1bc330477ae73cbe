// ============================================================================
// fsim_model.hpp : circuit model, fault list and their readers
// ============================================================================
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

#include "fsim_logic.hpp"

// malformed input, exit 2
struct FormatError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// internal check failed, exit 1
struct CheckError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

enum class Op : uint8_t { Buf, Not, And, Or, Nand, Nor, Xor, Xnor, Mux, Const0, Const1, ClockGate };

enum class Driver : uint8_t { None, Input, Node, Flop, Sram };

enum class InputRole : uint8_t { Data, ClockDsp, ClockFabric, ScanEnable, TestMode, ResetDsp, ResetFabric, ScanIn };

enum class OutputRole : uint8_t { Data, ScanOut };

// A gate or a clock gate. A clock gate's inputs are CLK, GATE, SCE.
struct Node {
    Op op;
    int output;
    int first;
    int count;
    int clock_gate;
};

struct InputPort {
    int signal;
    std::string name;
    InputRole role;
};

struct OutputPort {
    int signal;
    std::string name;
    OutputRole role;
};

struct Flop {
    std::string name;
    int chain;
    int position;
    int q, clk, d, si, se, rb;
};

struct ClockGate {
    std::string name;
    int gclk, clk, gate, sce;
};

struct Sram {
    std::string name;
    std::vector<int> outputs;
    std::vector<int> inputs;
};

struct Chain {
    int length = 0;
    int scan_in = -1;
    int scan_out = -1;
    int inversions = 0;
    std::vector<int> flops;
};

// compressed lists, one per signal
struct Adjacency {
    std::vector<int> begin;
    std::vector<int> items;
    const int* first(int index) const { return items.data() + begin[index]; }
    const int* last(int index) const { return items.data() + begin[index + 1]; }
};

struct Model {
    int signal_count = 0;
    std::string design = "spectrum_engine";
    std::vector<Node> nodes;
    std::vector<int> node_inputs;
    std::vector<InputPort> inputs;
    std::vector<OutputPort> outputs;
    std::vector<Flop> flops;
    std::vector<ClockGate> clock_gates;
    std::vector<Sram> srams;
    std::vector<Chain> chains;

    // derived by prepare()
    std::vector<Driver> driver;
    std::vector<int> driver_index;
    std::vector<int> level;
    int max_level = 0;
    std::vector<int> order;
    Adjacency fanout;
    Adjacency flop_readers;
    Adjacency output_readers;
    std::vector<uint8_t> in_clock_cone;
    std::vector<int> clock_cone_order;
    std::vector<int> data_inputs;
    std::vector<int> data_outputs;
    int length = 0;

    const int* inputs_of(const Node& node) const { return node_inputs.data() + node.first; }
    int find_input(const std::string& name) const;
};

struct Fault {
    std::string id;
    int signal;
    int value;
};

Model read_model(const std::string& path);
std::vector<Fault> read_faults(const std::string& path, const Model& model);

const char* role_name(InputRole role);

// order restricted to the nodes marked in `member` (indexed by signal)
std::vector<int> filter_order(const Model& model, const std::vector<uint8_t>& member);

// every node and source in the structural fan-in of the seed signals
std::vector<uint8_t> fan_in_closure(const Model& model, const std::vector<int>& seeds);

// a word of any width with every bit at `value`
template <class Word>
Word filled(Word3 value);

template <>
inline Word3 filled<Word3>(Word3 value)
{
    return value;
}

// gate evaluation, `value(signal)` gives the input values
template <class Word, class Value>
inline Word evaluate_gate(const Model& model, const Node& node, Value value)
{
    const int* in = model.inputs_of(node);
    switch (node.op) {
    case Op::Buf: return value(in[0]);
    case Op::Not: return not3(value(in[0]));
    case Op::And:
    case Op::Nand: {
        Word result = value(in[0]);
        for (int i = 1; i < node.count; ++i) result = and3(result, value(in[i]));
        return node.op == Op::And ? result : not3(result);
    }
    case Op::Or:
    case Op::Nor: {
        Word result = value(in[0]);
        for (int i = 1; i < node.count; ++i) result = or3(result, value(in[i]));
        return node.op == Op::Or ? result : not3(result);
    }
    case Op::Xor:
    case Op::Xnor: {
        Word result = value(in[0]);
        for (int i = 1; i < node.count; ++i) result = xor3(result, value(in[i]));
        return node.op == Op::Xor ? result : not3(result);
    }
    case Op::Mux: return mux3(value(in[0]), value(in[1]), value(in[2]));
    case Op::Const0: return filled<Word>(word_zero());
    case Op::Const1: return filled<Word>(word_one());
    case Op::ClockGate: break;
    }
    return filled<Word>(word_x());
}

// clock gate latch: open while CLK is low
template <class Word>
inline Word clock_gate_latch(const Word& clock, const Word& gate, const Word& scan_enable, const Word& previous)
{
    return mux3(clock, or3(gate, scan_enable), previous);
}
