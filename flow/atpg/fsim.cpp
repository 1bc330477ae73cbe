// ============================================================================
// fsim.cpp : stuck-at fault simulator and random pattern generator
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "fsim_capture.hpp"
#include "fsim_model.hpp"
#include "fsim_patterns.hpp"
#include "fsim_shift.hpp"
#include "fsim_threads.hpp"

namespace {

const char USAGE[] =
    "usage:\n"
    "  fsim random   --model M --faults F --seed S --threads T --patterns-out P --results R\n"
    "                [--blocks-without-gain K] [--max-patterns N]\n"
    "                [--mix dsp=52,fabric=10,reset_dsp=1,reset_fabric=1]\n"
    "  fsim simulate --model M --faults F --patterns P --threads T --results R\n"
    "                [--patterns-out P2] [--reverse-compact]\n"
    "  fsim good     --model M --patterns P --patterns-out P2\n";

constexpr int BLOCK = 64;
constexpr int DEFAULT_IDLE_BLOCKS = 8;

// ----------------------------------------------------------------------------
// Command line
// ----------------------------------------------------------------------------

struct UsageError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Options {
    std::map<std::string, std::string> values;
    std::set<std::string> flags;

    bool has(const std::string& key) const { return values.count(key) != 0; }

    const std::string& text(const std::string& key) const
    {
        auto found = values.find(key);
        if (found == values.end()) throw UsageError("missing option --" + key);
        return found->second;
    }

    long number(const std::string& key, long fallback, long minimum) const
    {
        if (!has(key)) return fallback;
        const std::string& value = text(key);
        if (value.empty() || value.size() > 18 || value.find_first_not_of("0123456789") != std::string::npos)
            throw UsageError("--" + key + " needs a whole number");
        long result = std::stol(value);
        if (result < minimum) throw UsageError("--" + key + " must be at least " + std::to_string(minimum));
        return result;
    }
};

Options parse_options(int argc, char** argv, const std::set<std::string>& keys, const std::set<std::string>& flags)
{
    Options options;
    for (int i = 2; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("--", 0) != 0) throw UsageError("unexpected argument " + arg);
        std::string key = arg.substr(2);
        if (flags.count(key)) {
            options.flags.insert(key);
        } else if (keys.count(key)) {
            if (i + 1 >= argc) throw UsageError("--" + key + " needs a value");
            if (!options.values.emplace(key, argv[++i]).second) throw UsageError("--" + key + " given twice");
        } else {
            throw UsageError("unknown option " + arg);
        }
    }
    return options;
}

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------

// splitmix64 (Steele, Lea and Flood): the state steps by the golden-ratio
// constant and each output is the state through the Stafford variant 13
// finalizer.
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}

    uint64_t next()
    {
        uint64_t z = (state_ += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }

    // bits are taken from the low end of each output
    uint8_t bit()
    {
        if (bits_left_ == 0) {
            buffer_ = next();
            bits_left_ = 64;
        }
        uint8_t result = buffer_ & 1;
        buffer_ >>= 1;
        --bits_left_;
        return result;
    }

    uint64_t below(uint64_t bound) { return next() % bound; }

private:
    uint64_t state_;
    uint64_t buffer_ = 0;
    int bits_left_ = 0;
};

// ----------------------------------------------------------------------------
// Fault bookkeeping
// ----------------------------------------------------------------------------

enum class Status : uint8_t { UD, DT, DC, PT, SA };

const char* status_name(Status status)
{
    switch (status) {
    case Status::UD: return "UD";
    case Status::DT: return "DT";
    case Status::DC: return "DC";
    case Status::PT: return "PT";
    case Status::SA: return "SA";
    }
    return "?";
}

struct Campaign {
    const Model& model;
    const std::vector<Fault>& faults;
    int threads;
    std::vector<Status> status;
    std::vector<int> pattern;
    std::vector<uint8_t> proof;
    std::vector<int> active;
    std::vector<Detection> detections;
    std::vector<CaptureFaultSimulator> simulators;

    Campaign(const Model& circuit, const std::vector<Fault>& list, int thread_count)
        : model(circuit), faults(list), threads(thread_count), status(list.size(), Status::UD),
          pattern(list.size(), -1), proof(list.size(), ChainTest::NoProof)
    {
        for (int w = 0; w < threads; ++w) simulators.emplace_back(model);
    }

    // every active fault against one block
    void simulate(const CaptureBlock& block, const GoodCapture& good)
    {
        constexpr int CHUNK = 256;
        detections.assign(active.size(), Detection());
        int tasks = static_cast<int>((active.size() + CHUNK - 1) / CHUNK);
        run_parallel(threads, tasks, [&](int task, int worker) {
            size_t end = std::min(active.size(), size_t(task + 1) * CHUNK);
            for (size_t k = size_t(task) * CHUNK; k < end; ++k) {
                const Fault& fault = faults[active[k]];
                detections[k] = simulators[worker].run(block, good, fault.signal, fault.value);
            }
        });
    }

    // patterns that are the first to detect some active fault
    uint64_t first_detections() const
    {
        uint64_t bits = 0;
        for (auto& detection : detections) bits |= detection.detected & (~detection.detected + 1);
        return bits;
    }

    // Credit the kept bits; number[b] is the pattern number of bit b.
    // Detected faults leave the active list.
    void credit(uint64_t kept, const int* number)
    {
        std::vector<int> remaining;
        for (size_t k = 0; k < active.size(); ++k) {
            int f = active[k];
            uint64_t detected = detections[k].detected & kept;
            uint64_t possible = detections[k].possible & kept;
            if (detected) {
                status[f] = Status::DT;
                pattern[f] = number[__builtin_ctzll(detected)];
                continue;
            }
            if (possible && status[f] != Status::PT) {
                status[f] = Status::PT;
                pattern[f] = number[__builtin_ctzll(possible)];
            }
            remaining.push_back(f);
        }
        active.swap(remaining);
    }
};

// ----------------------------------------------------------------------------
// Steps of every command
// ----------------------------------------------------------------------------

double seconds_since(std::chrono::steady_clock::time_point start)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// chain test and the split of the fault list by model
void run_chain_test(Campaign& campaign, const ShiftAnalysis& analysis, const ChainPlan& plan, const Pattern& flush)
{
    auto start = std::chrono::steady_clock::now();
    const auto& faults = campaign.faults;
    ChainTest test(campaign.model, analysis, plan, flush);
    test.check_fault_free();

    std::vector<uint8_t> acts = classify_shift_faults(campaign.model, analysis, faults, campaign.threads);
    std::vector<int> shift_faults;
    campaign.active.clear();
    for (size_t f = 0; f < faults.size(); ++f) (acts[f] ? shift_faults : campaign.active).push_back(static_cast<int>(f));

    int passes = 0;
    std::vector<uint8_t> detected = test.simulate(faults, shift_faults, campaign.threads, passes);
    int found = 0;
    int by_proof[4] = {};
    for (int f : shift_faults) {
        campaign.proof[f] = detected[f];
        if (detected[f] != ChainTest::NoProof) {
            campaign.status[f] = Status::DC;
            campaign.pattern[f] = 0;
            ++found;
            ++by_proof[detected[f]];
        } else {
            campaign.status[f] = Status::SA;
        }
    }
    std::printf("fsim: chain test: %zu faults act on the shift, %d DC (%d from an unknown start, %d from both values "
                "of a flop, %d under the unload), %zu SA, %d passes, %.1f s\n",
                shift_faults.size(), found, by_proof[ChainTest::FromUnknown], by_proof[ChainTest::FromBothValues],
                by_proof[ChainTest::UnderUnload], shift_faults.size() - found, passes, seconds_since(start));
}

const char* proof_name(uint8_t proof)
{
    switch (proof) {
    case ChainTest::FromUnknown: return "unknown-start";
    case ChainTest::FromBothValues: return "both-values";
    case ChainTest::UnderUnload: return "unload";
    }
    return "-";
}

void write_results(const std::string& path, const Campaign& campaign)
{
    std::string temporary = path + ".partial";
    FILE* file = std::fopen(temporary.c_str(), "w");
    if (!file) throw CheckError(path + ": cannot be written");
    std::map<Status, int> counts;
    for (size_t f = 0; f < campaign.faults.size(); ++f) {
        Status status = campaign.status[f];
        ++counts[status];
        if (status == Status::DC)
            std::fprintf(file, "result %s %s %d %s\n", campaign.faults[f].id.c_str(), status_name(status),
                         campaign.pattern[f], proof_name(campaign.proof[f]));
        else if (campaign.pattern[f] >= 0)
            std::fprintf(file, "result %s %s %d\n", campaign.faults[f].id.c_str(), status_name(status),
                         campaign.pattern[f]);
        else
            std::fprintf(file, "result %s %s -\n", campaign.faults[f].id.c_str(), status_name(status));
    }
    bool failed = std::ferror(file) != 0;
    failed |= std::fclose(file) != 0;
    if (failed || std::rename(temporary.c_str(), path.c_str()) != 0) throw CheckError(path + ": write failed");
    std::printf("fsim: %zu faults:", campaign.faults.size());
    for (Status status : {Status::DT, Status::DC, Status::PT, Status::SA, Status::UD})
        std::printf(" %s %d", status_name(status), counts[status]);
    std::printf("\n");
}

// Forward fault simulation of the given patterns (flush excluded) in file
// order, numbered from 1; expected values are filled in.
void simulate_forward(Campaign& campaign, std::vector<Pattern*>& patterns)
{
    GoodCapture good;
    for (size_t first = 0; first < patterns.size(); first += BLOCK) {
        size_t count = std::min<size_t>(BLOCK, patterns.size() - first);
        std::vector<const Pattern*> group(patterns.begin() + first, patterns.begin() + first + count);
        CaptureBlock block = make_block(campaign.model, group);
        simulate_good(campaign.model, block, good);
        int number[BLOCK];
        for (size_t b = 0; b < count; ++b) {
            fill_expected(campaign.model, block, good, static_cast<int>(b), *patterns[first + b]);
            number[b] = static_cast<int>(first + b + 1);
        }
        if (campaign.active.empty()) continue;
        campaign.simulate(block, good);
        campaign.credit(block.valid, number);
    }
}

struct MixEntry {
    std::string name;
    PatternKind kind;
    InputRole role;
};

const MixEntry MIX_ENTRIES[] = {
    {"dsp", PatternKind::Capture, InputRole::ClockDsp},
    {"fabric", PatternKind::Capture, InputRole::ClockFabric},
    {"reset_dsp", PatternKind::Reset, InputRole::ResetDsp},
    {"reset_fabric", PatternKind::Reset, InputRole::ResetFabric},
};

// one kind and port per slot of a block
std::vector<std::pair<PatternKind, int>> parse_mix(const Model& model, const std::string& text)
{
    std::map<std::string, long> counts;
    size_t start = 0;
    while (start <= text.size()) {
        size_t end = text.find(',', start);
        if (end == std::string::npos) end = text.size();
        std::string item = text.substr(start, end - start);
        size_t equal = item.find('=');
        if (equal == std::string::npos) throw UsageError("--mix item '" + item + "' is not name=count");
        std::string name = item.substr(0, equal), count = item.substr(equal + 1);
        bool known = false;
        for (auto& entry : MIX_ENTRIES) known |= entry.name == name;
        if (!known) throw UsageError("--mix: unknown kind " + name);
        if (count.empty() || count.size() > 3 || count.find_first_not_of("0123456789") != std::string::npos)
            throw UsageError("--mix: bad count for " + name);
        if (counts.count(name)) throw UsageError("--mix: " + name + " given twice");
        counts[name] = std::stol(count);
        start = end + 1;
    }
    std::vector<std::pair<PatternKind, int>> slots;
    for (auto& entry : MIX_ENTRIES) {
        long count = counts.count(entry.name) ? counts[entry.name] : 0;
        if (count == 0) continue;
        int port = -1;
        for (size_t i = 0; i < model.inputs.size() && port < 0; ++i)
            if (model.inputs[i].role == entry.role) port = static_cast<int>(i);
        if (port < 0) throw UsageError(std::string("--mix: the model has no ") + role_name(entry.role) + " input");
        for (long k = 0; k < count; ++k) slots.push_back({entry.kind, port});
    }
    if (slots.size() != BLOCK) throw UsageError("--mix counts must add up to 64");
    return slots;
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------

int command_random(int argc, char** argv)
{
    Options options = parse_options(
        argc, argv,
        {"model", "faults", "seed", "threads", "patterns-out", "results", "blocks-without-gain", "max-patterns", "mix"}, {});
    auto start = std::chrono::steady_clock::now();
    uint64_t seed = static_cast<uint64_t>(options.number("seed", -1, 0));
    if (!options.has("seed")) throw UsageError("missing option --seed");
    int threads = static_cast<int>(options.number("threads", 0, 1));
    if (!options.has("threads")) throw UsageError("missing option --threads");
    long idle_limit = options.number("blocks-without-gain", DEFAULT_IDLE_BLOCKS, 1);
    long max_patterns = options.number("max-patterns", 0, 1);
    const std::string& patterns_path = options.text("patterns-out");
    const std::string& results_path = options.text("results");

    Model model = read_model(options.text("model"));
    if (model.chains.empty()) throw FormatError(options.text("model") + ": the model has no scan chain");
    auto slots = parse_mix(model, options.has("mix") ? options.text("mix") : "dsp=52,fabric=10,reset_dsp=1,reset_fabric=1");
    std::vector<Fault> faults = read_faults(options.text("faults"), model);
    std::printf("fsim: model: %d signals, %zu gates, %zu flops, %zu clock gates, %zu SRAMs, %zu chains, L %d, %d levels\n",
                model.signal_count, model.nodes.size(), model.flops.size(), model.clock_gates.size(),
                model.srams.size(), model.chains.size(), model.length, model.max_level);

    ShiftAnalysis analysis = analyse_shift(model);
    ChainPlan plan = plan_chains(model);
    Campaign campaign(model, faults, threads);
    std::vector<Pattern> patterns = {flush_pattern(model)};
    run_chain_test(campaign, analysis, plan, patterns[0]);

    // random blocks
    auto capture_start = std::chrono::steady_clock::now();
    Random random(seed);
    GoodCapture good;
    long idle = 0;
    long blocks = 0;
    while (!campaign.active.empty() && idle < idle_limit && (max_patterns == 0 || long(patterns.size()) < max_patterns)) {
        // kinds, then loads and inputs pattern by pattern
        auto kinds = slots;
        for (int i = BLOCK - 1; i > 0; --i) std::swap(kinds[i], kinds[random.below(i + 1)]);
        std::vector<Pattern> candidates(BLOCK);
        std::vector<const Pattern*> group;
        for (int b = 0; b < BLOCK; ++b) {
            Pattern& pattern = candidates[b];
            pattern.kind = kinds[b].first;
            pattern.port = kinds[b].second;
            for (auto& chain : model.chains) {
                std::vector<uint8_t> bits(chain.length);
                for (auto& bit : bits) bit = random.bit();
                pattern.load.push_back(bits);
            }
            pattern.in.resize(model.data_inputs.size());
            for (auto& bit : pattern.in) bit = random.bit();
            group.push_back(&pattern);
        }
        CaptureBlock block = make_block(model, group);
        simulate_good(model, block, good);
        campaign.simulate(block, good);
        ++blocks;

        uint64_t kept = campaign.first_detections();
        if (max_patterns > 0) {
            long room = max_patterns - static_cast<long>(patterns.size());
            uint64_t limited = 0;
            for (int b = 0; b < BLOCK && room > 0; ++b)
                if ((kept >> b) & 1) {
                    limited |= uint64_t(1) << b;
                    --room;
                }
            kept = limited;
        }
        if (!kept) {
            ++idle;
            continue;
        }
        idle = 0;
        int number[BLOCK];
        for (int b = 0; b < BLOCK; ++b) {
            number[b] = -1;
            if (!((kept >> b) & 1)) continue;
            number[b] = static_cast<int>(patterns.size());
            fill_expected(model, block, good, b, candidates[b]);
            patterns.push_back(std::move(candidates[b]));
        }
        campaign.credit(kept, number);
        if (blocks % 16 == 0)
            std::printf("fsim: block %ld: %zu patterns, %zu faults left, %.1f s\n", blocks, patterns.size(),
                        campaign.active.size(), seconds_since(capture_start));
        std::fflush(stdout);
    }
    std::printf("fsim: random: %ld blocks, %zu patterns kept, %.1f s\n", blocks, patterns.size(),
                seconds_since(capture_start));

    write_patterns(patterns_path, model, patterns,
                   {"written by fsim random, seed " + std::to_string(seed) + ", mix " +
                    (options.has("mix") ? options.text("mix") : "dsp=52,fabric=10,reset_dsp=1,reset_fabric=1")});
    write_results(results_path, campaign);
    std::printf("fsim: total %.1f s\n", seconds_since(start));
    return 0;
}

int command_simulate(int argc, char** argv)
{
    Options options = parse_options(argc, argv, {"model", "faults", "patterns", "threads", "results", "patterns-out"},
                                    {"reverse-compact"});
    auto start = std::chrono::steady_clock::now();
    int threads = static_cast<int>(options.number("threads", 0, 1));
    if (!options.has("threads")) throw UsageError("missing option --threads");
    bool compact = options.flags.count("reverse-compact") != 0;
    if (compact && !options.has("patterns-out")) throw UsageError("--reverse-compact needs --patterns-out");
    const std::string& results_path = options.text("results");

    Model model = read_model(options.text("model"));
    if (model.chains.empty()) throw FormatError(options.text("model") + ": the model has no scan chain");
    std::vector<Fault> faults = read_faults(options.text("faults"), model);
    std::vector<Pattern> patterns = read_patterns(options.text("patterns"), model);

    ShiftAnalysis analysis = analyse_shift(model);
    ChainPlan plan = plan_chains(model);
    Campaign campaign(model, faults, threads);
    run_chain_test(campaign, analysis, plan, patterns[0]);
    std::vector<int> capture_faults = campaign.active;

    // reverse order, dropping patterns that find nothing new
    auto capture_start = std::chrono::steady_clock::now();
    std::vector<uint8_t> keep(patterns.size(), 1);
    if (compact) {
        std::vector<int> reverse;
        for (size_t n = patterns.size() - 1; n >= 1; --n) reverse.push_back(static_cast<int>(n));
        GoodCapture good;
        for (size_t first = 0; first < reverse.size() && !campaign.active.empty(); first += BLOCK) {
            size_t count = std::min<size_t>(BLOCK, reverse.size() - first);
            std::vector<const Pattern*> group;
            for (size_t b = 0; b < count; ++b) group.push_back(&patterns[reverse[first + b]]);
            CaptureBlock block = make_block(model, group);
            simulate_good(model, block, good);
            campaign.simulate(block, good);
            uint64_t kept = campaign.first_detections();
            int number[BLOCK];
            for (size_t b = 0; b < count; ++b) number[b] = reverse[first + b];
            campaign.credit(kept, number);
        }
        std::fill(keep.begin() + 1, keep.end(), 0);
        for (size_t f = 0; f < faults.size(); ++f)
            if (campaign.status[f] == Status::DT) keep[campaign.pattern[f]] = 1;

        // forward again over the kept patterns for first detections
        for (int f : capture_faults) {
            campaign.status[f] = Status::UD;
            campaign.pattern[f] = -1;
        }
        campaign.active = capture_faults;
        std::printf("fsim: reverse compaction keeps %ld of %zu patterns\n",
                    static_cast<long>(std::count(keep.begin(), keep.end(), 1)), patterns.size());
    }

    std::vector<Pattern> kept_patterns;
    for (size_t n = 0; n < patterns.size(); ++n)
        if (keep[n]) kept_patterns.push_back(std::move(patterns[n]));
    std::vector<Pattern*> capture;
    for (size_t n = 1; n < kept_patterns.size(); ++n) capture.push_back(&kept_patterns[n]);
    simulate_forward(campaign, capture);
    std::printf("fsim: capture and reset patterns: %zu, %.1f s\n", capture.size(), seconds_since(capture_start));

    if (options.has("patterns-out")) {
        kept_patterns[0].unload = kept_patterns[0].load;
        write_patterns(options.text("patterns-out"), model, kept_patterns,
                       {std::string("written by fsim simulate") + (compact ? " --reverse-compact" : "") + " from " +
                        options.text("patterns")});
    }
    write_results(results_path, campaign);
    std::printf("fsim: total %.1f s\n", seconds_since(start));
    return 0;
}

int command_good(int argc, char** argv)
{
    Options options = parse_options(argc, argv, {"model", "patterns", "patterns-out"}, {});
    Model model = read_model(options.text("model"));
    if (model.chains.empty()) throw FormatError(options.text("model") + ": the model has no scan chain");
    std::vector<Pattern> patterns = read_patterns(options.text("patterns"), model);
    const std::string& output = options.text("patterns-out");

    ShiftAnalysis analysis = analyse_shift(model);
    ChainPlan plan = plan_chains(model);
    ChainTest test(model, analysis, plan, patterns[0]);
    test.check_fault_free();
    patterns[0].unload = patterns[0].load;

    GoodCapture good;
    for (size_t first = 1; first < patterns.size(); first += BLOCK) {
        size_t count = std::min<size_t>(BLOCK, patterns.size() - first);
        std::vector<const Pattern*> group;
        for (size_t b = 0; b < count; ++b) group.push_back(&patterns[first + b]);
        CaptureBlock block = make_block(model, group);
        simulate_good(model, block, good);
        for (size_t b = 0; b < count; ++b) fill_expected(model, block, good, static_cast<int>(b), patterns[first + b]);
    }
    write_patterns(output, model, patterns, {"expected values written by fsim good from " + options.text("patterns")});
    std::printf("fsim: %zu patterns\n", patterns.size());
    return 0;
}

} // namespace

int main(int argc, char** argv)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    if (argc < 2) {
        std::fputs(USAGE, stderr);
        return 2;
    }
    std::string command = argv[1];
    try {
        if (command == "random") return command_random(argc, argv);
        if (command == "simulate") return command_simulate(argc, argv);
        if (command == "good") return command_good(argc, argv);
        throw UsageError("unknown command " + command);
    } catch (const UsageError& error) {
        std::fprintf(stderr, "fsim: %s\n%s", error.what(), USAGE);
        return 2;
    } catch (const FormatError& error) {
        std::fprintf(stderr, "fsim: error: %s\n", error.what());
        return 2;
    } catch (const CheckError& error) {
        std::fprintf(stderr, "fsim: check failed: %s\n", error.what());
        return 1;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "fsim: internal error: %s\n", error.what());
        return 1;
    }
}
