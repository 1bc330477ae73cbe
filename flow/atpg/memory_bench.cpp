// ============================================================================
// memory_bench.cpp : applies the memory test's vectors to the netlist
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vmemory_top.h"
#include "verilated.h"

namespace {

struct InputError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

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
// Program
// ============================================================================
// A vector gives every input a waveform character, 0 or 1 applied at the
// cycle's start or one of the input's own waveforms (a clock's), and every
// output L, H, or X when not compared. Times are in ps.
struct Vector {
    std::string inputs;
    std::string outputs;
    bool log = false;
};

struct Block {
    std::string kind;          // vector, loop or match
    std::string label;
    long count = 1;
    std::vector<Vector> vectors;
};

struct Program {
    int period = 0;
    int strobe = 0;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
    std::map<int, std::map<char, std::vector<std::pair<int, int>>>> waves;
    std::vector<Block> blocks;
};

long whole(const std::string& text, const std::string& where) {
    if (text.empty() || text.size() > 9 || text.find_first_not_of("0123456789") != std::string::npos) {
        throw InputError(where + ": not a number: " + text);
    }
    return std::stol(text);
}

Program read_program(const std::string& path) {
    std::ifstream stream(path);
    if (!stream) throw InputError("cannot read " + path);
    Program program;
    Block* open = nullptr;
    std::string label;
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        number++;
        const std::string where = path + " line " + std::to_string(number);
        std::istringstream split(line);
        std::vector<std::string> words;
        for (std::string word; split >> word;) words.push_back(word);
        if (words.empty()) continue;
        const std::string& key = words[0];
        if (key == "period" && words.size() == 2) {
            program.period = static_cast<int>(whole(words[1], where));
        } else if (key == "strobe" && words.size() == 2) {
            program.strobe = static_cast<int>(whole(words[1], where));
        } else if ((key == "input" || key == "output") && words.size() == 3) {
            auto& names = key == "input" ? program.inputs : program.outputs;
            if (whole(words[1], where) != static_cast<long>(names.size())) throw InputError(where + ": out of order");
            names.push_back(words[2]);
        } else if (key == "wave" && words.size() >= 4 && words[2].size() == 1) {
            const int index = static_cast<int>(whole(words[1], where));
            auto& events = program.waves[index][words[2][0]];
            for (std::size_t k = 3; k < words.size(); k++) {
                const auto colon = words[k].find(':');
                if (colon == std::string::npos) throw InputError(where + ": waveform event is not time:value");
                events.push_back({static_cast<int>(whole(words[k].substr(0, colon), where)),
                                  static_cast<int>(whole(words[k].substr(colon + 1), where))});
            }
        } else if (key == "label" && words.size() == 2) {
            label = words[1];
        } else if ((key == "loop" || key == "match") && words.size() == 2 && !open) {
            program.blocks.push_back({key, label, whole(words[1], where), {}});
            open = &program.blocks.back();
            label.clear();
        } else if (key == "end" && words.size() == 1 && open) {
            if (open->vectors.empty()) throw InputError(where + ": empty " + open->kind);
            open = nullptr;
        } else if (key == "vector" && (words.size() == 3 || (words.size() == 4 && words[3] == "log"))) {
            if (words[1].size() != program.inputs.size() || words[2].size() != program.outputs.size() ||
                words[2].find_first_not_of("LHX") != std::string::npos) {
                throw InputError(where + ": vector does not match the inputs and outputs");
            }
            for (std::size_t index = 0; index < words[1].size(); index++) {
                const char value = words[1][index];
                const auto wave = program.waves.find(static_cast<int>(index));
                const bool known = wave == program.waves.end() ? (value == '0' || value == '1')
                                                               : wave->second.count(value) > 0;
                if (!known) throw InputError(where + ": no waveform " + value + " for " + program.inputs[index]);
            }
            Vector vector{words[1], words[2], words.size() == 4};
            if (open) {
                open->vectors.push_back(vector);
            } else {
                program.blocks.push_back({"vector", label, 1, {vector}});
                label.clear();
            }
        } else {
            throw InputError(where + ": unreadable line");
        }
    }
    if (open) throw InputError(path + ": " + open->kind + " without end");
    if (program.period <= 0 || program.strobe <= 0 || program.strobe >= program.period || program.blocks.empty()) {
        throw InputError(path + ": period, strobe or vectors missing");
    }
    for (const auto& [index, waves] : program.waves) {
        if (index < 0 || index >= static_cast<int>(program.inputs.size())) throw InputError(path + ": wave index");
        for (const auto& [character, events] : waves) {
            for (const auto& [when, value] : events) {
                if (when < 0 || when >= program.period || value > 1) throw InputError(path + ": wave out of range");
            }
        }
    }
    return program;
}

// ============================================================================
// Bench
// ============================================================================
class Bench {
  public:
    Bench(VerilatedContext* context, const Program& program)
        : context_(context), program_(program), top_(new Vmemory_top(context)) {
        for (const auto& [index, waves] : program_.waves) {
            for (const auto& [character, events] : waves) {
                for (const auto& event : events) times_.push_back(event.first);
            }
        }
        times_.push_back(0);
        times_.push_back(program_.strobe);
        std::sort(times_.begin(), times_.end());
        times_.erase(std::unique(times_.begin(), times_.end()), times_.end());
    }

    ~Bench() { top_->final(); }

    // One tester cycle; true where every compared output matched
    bool cycle(const Vector& vector, const std::string& label) {
        bool matched = true;
        for (int time : times_) {
            for (std::size_t index = 0; index < program_.inputs.size(); index++) {
                const char value = vector.inputs[index];
                const auto wave = program_.waves.find(static_cast<int>(index));
                if (wave == program_.waves.end()) {
                    if (time == 0) set_bit(top_->inputs, static_cast<int>(index), value == '1');
                    continue;
                }
                for (const auto& [when, level] : wave->second.at(value)) {
                    if (when == time) set_bit(top_->inputs, static_cast<int>(index), level == 1);
                }
            }
            top_->eval();
            if (time == program_.strobe) matched = strobe(vector, label);
        }
        cycles_++;
        return matched;
    }

    long cycles() const { return cycles_; }
    long mismatches() const { return mismatches_; }
    long compared() const { return compared_; }

    void report(const std::string& text) {
        if (reported_++ < 10) std::printf("mismatch %s\n", text.c_str());
    }

  private:
    VerilatedContext* context_;
    const Program& program_;
    std::unique_ptr<Vmemory_top> top_;
    std::vector<int> times_;
    long cycles_ = 0;
    long mismatches_ = 0;
    long compared_ = 0;
    int reported_ = 0;

    bool strobe(const Vector& vector, const std::string& label) {
        std::string seen;
        std::string differences;
        for (std::size_t index = 0; index < program_.outputs.size(); index++) {
            const bool value = get_bit(top_->outputs, static_cast<int>(index));
            seen += value ? 'H' : 'L';
            const char want = vector.outputs[index];
            if (want == 'X' || (want == 'H') == value) continue;
            differences += (differences.empty() ? "" : ", ") + program_.outputs[index] + " expected " + want +
                           ", got " + (value ? 'H' : 'L');
        }
        const bool matched = differences.empty();
        if (!matched) {
            last_ = label + " cycle " + std::to_string(cycles_) + ": " + differences;
            last_count_ = std::count(differences.begin(), differences.end(), ',') / 2 + 1;
        }
        if (vector.log) std::printf("observed %ld %s\n", cycles_, seen.c_str());
        return matched;
    }

  public:
    std::string last_;
    long last_count_ = 0;

    // A vector compares once; a match loop repeats its vectors until one
    // pass matches, at most count times.
    bool run() {
        std::string label = "start";
        for (const auto& block : program_.blocks) {
            if (!block.label.empty()) {
                label = block.label;
                std::printf("label %s cycle %ld\n", block.label.c_str(), cycles_);
            }
            if (block.kind == "vector") {
                if (!cycle(block.vectors[0], label)) fail(label);
            } else if (block.kind == "loop") {
                for (long pass = 0; pass < block.count; pass++) {
                    for (const auto& vector : block.vectors) {
                        if (!cycle(vector, label)) fail(label);
                    }
                }
            } else {
                // A pass that fails is reported by its cycle with the fewest
                // differing outputs, for a data phase the one that ends it.
                bool matched = false;
                std::string closest;
                long fewest = 0;
                for (long pass = 0; pass < block.count && !matched; pass++) {
                    matched = true;
                    for (const auto& vector : block.vectors) {
                        if (cycle(vector, label)) continue;
                        matched = false;
                        if (closest.empty() || last_count_ < fewest) {
                            closest = last_;
                            fewest = last_count_;
                        }
                    }
                }
                if (!matched) {
                    last_ = closest;
                    fail(label + ", no match in " + std::to_string(block.count) + " passes");
                } else {
                    compared_++;
                }
            }
        }
        return mismatches_ == 0;
    }

    void fail(const std::string& where) {
        mismatches_++;
        report(where + ": " + last_);
    }
};

std::map<std::string, std::string> plusargs(int argc, char** argv) {
    std::map<std::string, std::string> options;
    for (int index = 1; index < argc; index++) {
        std::string text = argv[index];
        if (text.size() < 2 || text[0] != '+' || text.rfind("+verilator+", 0) == 0) continue;
        const auto equal = text.find('=');
        options[text.substr(1, equal == std::string::npos ? std::string::npos : equal - 1)] =
            equal == std::string::npos ? "" : text.substr(equal + 1);
    }
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    try {
        auto options = plusargs(argc, argv);
        if (options["program"].empty()) throw InputError("no +program=FILE");
        const Program program = read_program(options["program"]);
        Bench bench(context.get(), program);
        std::printf("random start: seed %d\n", context->randSeed());
        const bool passed = bench.run();
        if (!passed) {
            std::printf("FAIL memory test simulation: %ld failing steps, %ld cycles\n", bench.mismatches(),
                        bench.cycles());
            return 1;
        }
        std::printf("PASS memory test simulation: %ld cycles, %ld data phases compared\n", bench.cycles(),
                    bench.compared());
        return 0;
    } catch (const std::exception& error) {
        std::printf("FAIL memory test simulation: %s\n", error.what());
        return 2;
    }
}
