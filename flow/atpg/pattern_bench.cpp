// ============================================================================
// pattern_bench.cpp : applies stuck-at patterns to the netlist
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vpattern_top.h"
#include "pattern_ports.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace {

// ============================================================================
// Port bits
// ============================================================================
template <typename Word>
void set_bit(Word& port, int bit, bool value) {
    const Word mask = static_cast<Word>(Word(1) << bit);
    port = value ? static_cast<Word>(port | mask) : static_cast<Word>(port & ~mask);
}

template <std::size_t Words>
void set_bit(VlWide<Words>& port, int bit, bool value) {
    EData& word = port.at(bit / 32);
    const EData mask = EData(1) << (bit % 32);
    word = value ? (word | mask) : (word & ~mask);
}

template <typename Word>
bool get_bit(const Word& port, int bit) {
    return (port >> bit) & 1;
}

template <std::size_t Words>
bool get_bit(const VlWide<Words>& port, int bit) {
    return (port.at(bit / 32) >> (bit % 32)) & 1;
}

// ============================================================================
// Inputs
// ============================================================================
struct Chain {
    std::string scan_in;
    std::string scan_out;
    std::string clock;
    int inversions = 0;
    std::vector<std::string> flops;
    std::vector<int> flop_inversions;
};

struct Pattern {
    int number = 0;
    std::string kind;
    std::string port;
    int port_index = -1;
    std::map<int, std::string> loads;
    std::map<int, std::string> unloads;
    std::string inputs;
    std::string outputs;
};

struct InputError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

std::vector<std::string> split(const std::string& line, char separator) {
    std::vector<std::string> fields;
    std::string field;
    std::istringstream stream(line);
    if (separator == ' ') {
        while (stream >> field) fields.push_back(field);
    } else {
        while (std::getline(stream, field, separator)) fields.push_back(field);
    }
    return fields;
}

int index_of(const char* const* names, int count, const std::string& name) {
    for (int index = 0; index < count; index++) {
        if (name == names[index]) return index;
    }
    return -1;
}

int number(const std::string& text, const std::string& where) {
    if (text.empty() || text.find_first_not_of("0123456789") != std::string::npos) {
        throw InputError(where + ": not a number: " + text);
    }
    return std::stoi(text);
}

std::vector<Chain> read_chains(const std::string& path) {
    std::ifstream stream(path);
    if (!stream) throw InputError("cannot read " + path);
    std::vector<Chain> chains;
    std::string line;
    int line_number = 0;
    while (std::getline(stream, line)) {
        line_number++;
        const std::string where = path + " line " + std::to_string(line_number);
        if (line.empty() || line[0] == '#') continue;
        const auto fields = split(line, '\t');
        if (fields[0] == "chain" && fields.size() == 7) {
            if (number(fields[1], where) != static_cast<int>(chains.size())) {
                throw InputError(where + ": chain out of order");
            }
            Chain chain;
            chain.scan_in = fields[2];
            chain.scan_out = fields[3];
            chain.clock = fields[4];
            chain.inversions = number(fields[6], where);
            chains.push_back(chain);
        } else if (fields[0] == "flop" && fields.size() == 5) {
            const int index = number(fields[1], where);
            if (index >= static_cast<int>(chains.size()) ||
                number(fields[2], where) != static_cast<int>(chains[index].flops.size())) {
                throw InputError(where + ": flop out of order");
            }
            chains[index].flops.push_back(fields[3]);
            chains[index].flop_inversions.push_back(number(fields[4], where));
        } else {
            throw InputError(where + ": unreadable line");
        }
    }
    if (static_cast<int>(chains.size()) != ports::CHAINS) {
        throw InputError(path + ": " + std::to_string(chains.size()) + " chains, the netlist has " +
                         std::to_string(ports::CHAINS));
    }
    for (int index = 0; index < ports::CHAINS; index++) {
        if (chains[index].scan_in != ports::SCAN_INPUT_NAMES[index] ||
            chains[index].scan_out != ports::SCAN_OUTPUT_NAMES[index]) {
            throw InputError(path + ": chain " + std::to_string(index) + " ports differ from the build's");
        }
        if (index_of(ports::CLOCK_NAMES, ports::CLOCKS, chains[index].clock) < 0) {
            throw InputError(path + ": chain " + std::to_string(index) + " clock " + chains[index].clock +
                             " is not a clock of the build");
        }
    }
    return chains;
}

void check_names(const std::vector<std::string>& names, const char* const* wanted, int count,
                 const std::string& what) {
    bool same = static_cast<int>(names.size()) == count;
    for (int index = 0; same && index < count; index++) same = names[index] == wanted[index];
    if (!same) throw InputError("the patterns' " + what + " differ from the build's");
}

std::vector<Pattern> read_patterns(const std::string& path, int& length) {
    std::ifstream stream(path);
    if (!stream) throw InputError("cannot read " + path);
    std::vector<Pattern> patterns;
    std::string line;
    int line_number = 0;
    bool open = false;
    bool seen_format = false;
    length = -1;
    while (std::getline(stream, line)) {
        line_number++;
        const std::string where = path + " line " + std::to_string(line_number);
        if (line.empty() || line[0] == '#') continue;
        auto words = split(line, ' ');
        if (words.empty()) continue;
        const std::string& keyword = words[0];
        if (!seen_format) {
            if (line != "format spectrum_engine-patterns 1") throw InputError(where + ": unknown format");
            seen_format = true;
        } else if (keyword == "design" && words.size() == 2 && !open) {
        } else if (keyword == "length" && words.size() == 2 && !open) {
            length = number(words[1], where);
        } else if (keyword == "inputs" && !open) {
            check_names(std::vector<std::string>(words.begin() + 1, words.end()), ports::DATA_INPUT_NAMES,
                        ports::DATA_INPUTS, "inputs");
        } else if (keyword == "outputs" && !open) {
            check_names(std::vector<std::string>(words.begin() + 1, words.end()), ports::DATA_OUTPUT_NAMES,
                        ports::DATA_OUTPUTS, "outputs");
        } else if (keyword == "pattern" && !open && (words.size() == 3 || words.size() == 4)) {
            Pattern pattern;
            pattern.number = number(words[1], where);
            pattern.kind = words[2];
            pattern.port = words.size() == 4 ? words[3] : "";
            if (pattern.kind == "capture") {
                pattern.port_index = index_of(ports::CLOCK_NAMES, ports::CLOCKS, pattern.port);
            } else if (pattern.kind == "reset") {
                pattern.port_index = index_of(ports::RESET_NAMES, ports::RESETS, pattern.port);
            } else if (pattern.kind != "flush" || words.size() != 3) {
                throw InputError(where + ": unknown pattern kind");
            }
            if (pattern.kind != "flush" && pattern.port_index < 0) {
                throw InputError(where + ": " + pattern.port + " is no " +
                                 (pattern.kind == "capture" ? "clock" : "reset") + " port of the build");
            }
            patterns.push_back(pattern);
            open = true;
        } else if ((keyword == "load" || keyword == "unload") && open && words.size() == 3) {
            auto& table = keyword == "load" ? patterns.back().loads : patterns.back().unloads;
            table[number(words[1], where)] = words[2];
        } else if ((keyword == "in" || keyword == "out") && open && words.size() <= 2) {
            (keyword == "in" ? patterns.back().inputs : patterns.back().outputs) = words.size() == 2 ? words[1] : "";
        } else if (keyword == "end" && open && words.size() == 1) {
            open = false;
        } else {
            throw InputError(where + ": unreadable line");
        }
    }
    if (open || length < 0 || patterns.empty()) throw InputError(path + ": incomplete pattern file");
    return patterns;
}

// ============================================================================
// Bench
// ============================================================================
class Bench {
  public:
    Bench(VerilatedContext* context, std::vector<Chain> chains, std::vector<Pattern> patterns, int length)
        : top_(new Vpattern_top(context)), chains_(std::move(chains)), patterns_(std::move(patterns)),
          length_(length) {
        int longest = 0;
        for (size_t index = 0; index < chains_.size(); index++) {
            const Chain& chain = chains_[index];
            longest = std::max(longest, static_cast<int>(chain.flops.size()));
            for (const Pattern& pattern : patterns_) {
                for (const auto* table : {&pattern.loads, &pattern.unloads}) {
                    auto found = table->find(static_cast<int>(index));
                    if (found == table->end() || found->second.size() != chain.flops.size()) {
                        throw InputError("pattern " + std::to_string(pattern.number) + ": chain " +
                                         std::to_string(index) + " data missing or not " +
                                         std::to_string(chain.flops.size()) + " bits long");
                    }
                }
            }
        }
        if (longest != length_) throw InputError("length " + std::to_string(length_) + ", longest chain " +
                                                 std::to_string(longest));
        for (const Pattern& pattern : patterns_) {
            if (pattern.kind != "flush" && static_cast<int>(pattern.inputs.size()) != ports::DATA_INPUTS) {
                throw InputError("pattern " + std::to_string(pattern.number) + ": 'in' is not " +
                                 std::to_string(ports::DATA_INPUTS) + " bits");
            }
            if (pattern.kind == "capture" && static_cast<int>(pattern.outputs.size()) != ports::DATA_OUTPUTS) {
                throw InputError("pattern " + std::to_string(pattern.number) + ": 'out' is not " +
                                 std::to_string(ports::DATA_OUTPUTS) + " bits");
            }
        }
        // The ports start from random values too
        for (int bit = 0; bit < ports::TEST_MODES; bit++) set_bit(top_->test_mode_inputs, bit, true);
        for (int bit = 0; bit < ports::RESETS; bit++) set_bit(top_->resets, bit, true);
        clocks(-1, false);
        clear_scan_inputs();
        data_inputs("");
        top_->scan_enable = 1;
        top_->fault_select = 0;
        top_->eval();
    }

    ~Bench() { top_->final(); }

    std::vector<int> select(const std::string& list) const {
        std::vector<int> order;
        if (list.empty() || list == "all") {
            for (size_t index = 0; index < patterns_.size(); index++) order.push_back(static_cast<int>(index));
            return order;
        }
        std::map<int, int> by_number;
        for (size_t index = 0; index < patterns_.size(); index++) by_number[patterns_[index].number] = index;
        for (const auto& item : split(list, ',')) {
            auto found = by_number.find(number(item, "pattern list"));
            if (found == by_number.end()) throw InputError("no pattern " + item);
            order.push_back(found->second);
        }
        return order;
    }

    // Applies the patterns in order, with the unload of each overlapping the
    // load of the next and a final unload. Returns the number of mismatches.
    long apply(const std::vector<int>& order, bool stop_at_first) {
        mismatches_ = 0;
        compared_ = 0;
        first_.clear();
        stop_at_first_ = stop_at_first;
        const Pattern* pending = nullptr;
        for (int index : order) {
            const Pattern& pattern = patterns_[index];
            shift(&pattern, pending);
            if (pattern.kind == "capture") capture(pattern);
            if (pattern.kind == "reset") reset(pattern);
            pending = &pattern;
            if (stop_at_first_ && mismatches_) return mismatches_;
        }
        shift(nullptr, pending);
        return mismatches_;
    }

    void set_fault(int select) { top_->fault_select = select; }
    void hold_scan_enable(bool hold) { hold_scan_enable_ = hold; }
    void report_limit(int limit) { report_limit_ = limit; }
    void observe(std::ostream* stream) { observed_ = stream; }
    long compared() const { return compared_; }
    long protocol_violations() const { return protocol_violations_; }
    const std::vector<std::string>& first() const { return first_; }
    size_t pattern_count() const { return patterns_.size(); }

  private:
    // ------------------------------------------------------------------------
    // Protocol assertions
    // ------------------------------------------------------------------------
    void protocol(bool holds, const std::string& what) {
        if (holds) return;
        protocol_violations_++;
        if (protocol_violations_ <= report_limit_) std::printf("protocol: %s\n", what.c_str());
    }

    int clocks_high() const {
        int count = 0;
        for (int bit = 0; bit < ports::CLOCKS; bit++) count += get_bit(top_->clocks, bit);
        return count;
    }

    int resets_low() const {
        int count = 0;
        for (int bit = 0; bit < ports::RESETS; bit++) count += !get_bit(top_->resets, bit);
        return count;
    }

    void clear_scan_inputs() {
        for (int bit = 0; bit < ports::CHAINS; bit++) set_bit(top_->scan_inputs, bit, false);
    }

    void clocks(int only, bool value) {
        for (int bit = 0; bit < ports::CLOCKS; bit++) set_bit(top_->clocks, bit, value && (only < 0 || bit == only));
    }

    void data_inputs(const std::string& bits) {
        for (int bit = 0; bit < ports::DATA_INPUTS; bit++) {
            set_bit(top_->data_inputs, bit, !bits.empty() && bits[bit] == '1');
        }
    }

    void compare(bool got, char expected, const Pattern& pattern, const std::string& where) {
        if (expected == 'X') return;
        compared_++;
        if (got == (expected == '1')) return;
        mismatches_++;
        std::string text = "pattern " + std::to_string(pattern.number) + " " + where + " expected " + expected +
                           " got " + (got ? "1" : "0");
        if (first_.size() < static_cast<size_t>(report_limit_)) first_.push_back(text);
    }

    // ------------------------------------------------------------------------
    // Cycles
    // ------------------------------------------------------------------------
    // One load of `load` (or zeros) while `unload`'s expected values are
    // strobed at scan_out before each shift edge.
    void shift(const Pattern* load, const Pattern* unload) {
        std::vector<std::string> seen(chains_.size());
        for (int cycle = 0; cycle < length_; cycle++) {
            // inputs at 0 ns
            top_->scan_enable = 1;
            for (int bit = 0; bit < ports::RESETS; bit++) set_bit(top_->resets, bit, true);
            data_inputs("");
            for (size_t index = 0; index < chains_.size(); index++) {
                const Chain& chain = chains_[index];
                const int size = static_cast<int>(chain.flops.size());
                const int position = length_ - 1 - cycle;
                bool bit = false;
                if (load && position < size) {
                    bit = (load->loads.at(index)[position] == '1') ^ chain.flop_inversions[position];
                }
                set_bit(top_->scan_inputs, static_cast<int>(index), bit);
            }
            top_->eval();

            // strobe at 15 ns
            for (size_t index = 0; unload && index < chains_.size(); index++) {
                const Chain& chain = chains_[index];
                const int size = static_cast<int>(chain.flops.size());
                if (cycle >= size) continue;
                const int position = size - 1 - cycle;
                const bool got = get_bit(top_->scan_outputs, static_cast<int>(index)) ^ chain.inversions ^
                                 chain.flop_inversions[position];
                if (seen[index].empty()) seen[index].assign(size, '-');
                seen[index][position] = got ? '1' : '0';
                compare(got, unload->unloads.at(index)[position], *unload,
                        "chain " + std::to_string(index) + " position " + std::to_string(position) + " flop " +
                            chain.flops[position]);
            }

            // shift edge at 20 ns, both clocks
            clocks(-1, true);
            protocol(top_->scan_enable == 1 && clocks_high() == ports::CLOCKS && resets_low() == 0,
                     "shift cycle without scan_en, every clock and the resets high");
            top_->eval();
            clocks(-1, false);
            top_->eval();
        }
        if (observed_ && unload) {
            for (size_t index = 0; index < chains_.size(); index++) {
                *observed_ << "unload " << unload->number << " " << index << " " << seen[index] << "\n";
            }
        }
    }

    void capture(const Pattern& pattern) {
        top_->scan_enable = hold_scan_enable_ ? 1 : 0;
        clear_scan_inputs();
        data_inputs(pattern.inputs);
        top_->eval();

        std::string seen(ports::DATA_OUTPUTS, '-');
        for (int bit = 0; bit < ports::DATA_OUTPUTS; bit++) {
            const bool got = get_bit(top_->data_outputs, bit);
            seen[bit] = got ? '1' : '0';
            compare(got, pattern.outputs[bit], pattern, std::string("output ") + ports::DATA_OUTPUT_NAMES[bit]);
        }
        if (observed_) *observed_ << "out " << pattern.number << " " << seen << "\n";

        clocks(pattern.port_index, true);
        protocol(clocks_high() == 1 && top_->scan_enable == 0 && resets_low() == 0,
                 "pattern " + std::to_string(pattern.number) + " capture cycle: " + std::to_string(clocks_high()) +
                     " clocks pulse, scan_en " + std::to_string(top_->scan_enable));
        top_->eval();
        clocks(-1, false);
        top_->eval();
    }

    // The reset port falls at 0 ns and rises at 20 ns, in place of a clock.
    void reset(const Pattern& pattern) {
        top_->scan_enable = hold_scan_enable_ ? 1 : 0;
        clear_scan_inputs();
        data_inputs(pattern.inputs);
        set_bit(top_->resets, pattern.port_index, false);
        top_->eval();

        protocol(clocks_high() == 0 && top_->scan_enable == 0 && resets_low() == 1,
                 "pattern " + std::to_string(pattern.number) + " reset cycle: " + std::to_string(clocks_high()) +
                     " clocks pulse, scan_en " + std::to_string(top_->scan_enable));
        set_bit(top_->resets, pattern.port_index, true);
        top_->eval();
        protocol(resets_low() == 0, "pattern " + std::to_string(pattern.number) + " reset cycle: reset not released");
        top_->eval();
    }

    std::unique_ptr<Vpattern_top> top_;
    std::vector<Chain> chains_;
    std::vector<Pattern> patterns_;
    int length_;
    long compared_ = 0;
    long mismatches_ = 0;
    long protocol_violations_ = 0;
    int report_limit_ = 10;
    bool hold_scan_enable_ = false;
    bool stop_at_first_ = false;
    std::ostream* observed_ = nullptr;
    std::vector<std::string> first_;
};

// ============================================================================
// SRAM contents
// ============================================================================
// Verilator's random reset gives every word of an array the same value, so
// the memories and output registers of the SRAM models are filled word by
// word here. A snapshot brings every fault run back to this start state.
const char* const MEMORY_NAMES[] = {"memory", "mem_arr"};
const char* const REGISTER_NAMES[] = {"dr_r", "dr_a_r", "dr_b_r"};

class SramState {
  public:
    explicit SramState(VerilatedContext* context) {
        std::mt19937_64 generator(0x9e3779b97f4a7c15ull ^ static_cast<uint64_t>(context->randSeed()));
        for (const auto& entry : *context->scopeNameMap()) {
            for (const char* name : MEMORY_NAMES) {
                if (add(entry.second->varFind(name), 1, generator)) memories_++;
            }
            for (const char* name : REGISTER_NAMES) add(entry.second->varFind(name), 0, generator);
        }
    }

    int memories() const { return memories_; }

    void restore() const {
        for (const auto& [data, copy] : snapshots_) std::copy(copy.begin(), copy.end(), data);
    }

  private:
    bool add(VerilatedVar* variable, int dimensions, std::mt19937_64& generator) {
        if (!variable || variable->udims() != dimensions) return false;
        const size_t width = variable->entBits();
        const size_t bytes = variable->entSize();
        const size_t words = dimensions ? variable->unpackedRanges().front().elements() : 1;
        auto* data = static_cast<uint8_t*>(variable->datap());
        for (size_t word = 0; word < words; word++) {
            uint8_t* element = data + word * bytes;
            for (size_t byte = 0; byte < bytes; byte++) element[byte] = static_cast<uint8_t>(generator());
            // bits above the width stay zero
            for (size_t bit = width; bit < bytes * 8; bit++) element[bit / 8] &= ~(1u << (bit % 8));
        }
        snapshots_.emplace_back(data, std::vector<uint8_t>(data, data + words * bytes));
        return true;
    }

    int memories_ = 0;
    std::vector<std::pair<uint8_t*, std::vector<uint8_t>>> snapshots_;
};

// ============================================================================
// Options
// ============================================================================
std::map<std::string, std::string> plusargs(int argc, char** argv) {
    std::map<std::string, std::string> options;
    for (int index = 1; index < argc; index++) {
        std::string argument = argv[index];
        if (argument.rfind("+verilator+", 0) == 0) continue;
        if (argument.empty() || argument[0] != '+') throw InputError("unknown argument " + argument);
        const auto equals = argument.find('=');
        options[argument.substr(1, equals == std::string::npos ? std::string::npos : equals - 1)] =
            equals == std::string::npos ? "" : argument.substr(equals + 1);
    }
    return options;
}

int fault_runs(Bench& bench, const SramState& sram, const std::string& plan_path) {
    std::ifstream plan(plan_path);
    if (!plan) throw InputError("cannot read " + plan_path);
    std::string line;
    int runs = 0;
    while (std::getline(plan, line)) {
        const auto words = split(line, ' ');
        if (words.empty() || words[0][0] == '#') continue;
        if (words.size() != 3 || words[0] != "fault") throw InputError(plan_path + ": unreadable line " + line);
        const int select = number(words[1], plan_path);
        const auto order = bench.select(words[2]);
        bench.set_fault(select);
        sram.restore();
        const long mismatches = bench.apply(order, select != 0);
        if (mismatches) {
            std::printf("fault %d detected %s\n", select, bench.first().front().c_str());
        } else {
            std::printf("fault %d undetected %ld bits compared\n", select, bench.compared());
        }
        std::fflush(stdout);
        runs++;
    }
    bench.set_fault(0);
    std::printf("DONE fault runs: %d runs, %ld protocol violations\n", runs, bench.protocol_violations());
    return bench.protocol_violations() ? 1 : 0;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    try {
        auto options = plusargs(argc, argv);
        for (const char* required : {"patterns", "chains"}) {
            if (options[required].empty()) throw InputError(std::string("no +") + required + "=FILE");
        }
        int length = 0;
        auto chains = read_chains(options["chains"]);
        auto patterns = read_patterns(options["patterns"], length);
        Bench bench(context.get(), chains, patterns, length);
        const SramState sram(context.get());
        std::printf("random start: seed %d, %d SRAM memories filled\n", context->randSeed(), sram.memories());
        bench.report_limit(options.count("report") ? number(options["report"], "+report") : 10);
        bench.hold_scan_enable(options.count("hold_scan_enable") > 0);
        if (options.count("fault_plan")) return fault_runs(bench, sram, options["fault_plan"]);

        std::ofstream observed;
        if (options.count("observed")) {
            observed.open(options["observed"]);
            if (!observed) throw InputError("cannot write " + options["observed"]);
            bench.observe(&observed);
        }
        auto order = bench.select(options["select"]);
        if (options.count("reverse")) std::reverse(order.begin(), order.end());
        const long mismatches = bench.apply(order, false);
        for (const auto& text : bench.first()) std::printf("mismatch %s\n", text.c_str());
        if (mismatches || bench.protocol_violations()) {
            std::printf("FAIL pattern simulation: %ld of %ld bits differ, %ld protocol violations, %zu patterns\n",
                        mismatches, bench.compared(), bench.protocol_violations(), order.size());
            return 1;
        }
        std::printf("PASS pattern simulation: %zu patterns, %ld bits compared\n", order.size(), bench.compared());
        return 0;
    } catch (const std::exception& error) {
        std::printf("FAIL pattern simulation: %s\n", error.what());
        return 2;
    }
}
