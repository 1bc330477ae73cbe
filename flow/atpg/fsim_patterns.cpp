// ============================================================================
// fsim_patterns.cpp : test pattern file reading and writing
// ============================================================================
#include "fsim_patterns.hpp"

#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>

namespace {

const char BIT_CHARACTERS[] = {'0', '1', 'X'};

struct PatternReader {
    std::string path;
    std::ifstream stream;
    std::string text;
    int number = 0;
    std::vector<std::string> tokens;

    explicit PatternReader(const std::string& file) : path(file), stream(file)
    {
        if (!stream) throw FormatError(path + ": cannot be read");
    }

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
        if (index >= tokens.size()) fail("missing field");
        const std::string& token = tokens[index];
        if (token.empty() || token.size() > 9 || token.find_first_not_of("0123456789") != std::string::npos)
            fail("not a count: " + token);
        return std::stol(token);
    }

    std::vector<uint8_t> bits(size_t index, size_t count, bool allow_x) const
    {
        if (count == 0 && tokens.size() == index) return {};
        if (tokens.size() != index + 1) fail("expected one bit string");
        const std::string& token = tokens[index];
        if (token.size() != count)
            fail("expected " + std::to_string(count) + " bits, found " + std::to_string(token.size()));
        std::vector<uint8_t> result(count);
        for (size_t i = 0; i < count; ++i) {
            char c = token[i];
            if (c == '0') result[i] = 0;
            else if (c == '1') result[i] = 1;
            else if (allow_x && c == 'X') result[i] = 2;
            else fail(std::string("bad bit '") + c + "'");
        }
        return result;
    }
};

// record with a bit string, the string left out where there are no bits
std::string bit_record(const std::string& head, const std::vector<uint8_t>& bits)
{
    std::string text = head;
    if (!bits.empty()) text += ' ';
    for (uint8_t bit : bits) text += BIT_CHARACTERS[bit];
    return text;
}

// file order of port names to the model's data port order
std::vector<int> match_ports(const PatternReader& reader, const std::vector<std::string>& model_names)
{
    std::map<std::string, int> index;
    for (int i = 0; i < static_cast<int>(model_names.size()); ++i) index[model_names[i]] = i;
    std::vector<int> mapping;
    std::vector<uint8_t> seen(model_names.size(), 0);
    for (size_t t = 1; t < reader.tokens.size(); ++t) {
        auto found = index.find(reader.tokens[t]);
        if (found == index.end()) reader.fail("port " + reader.tokens[t] + " is not a data port of the model");
        if (seen[found->second]) reader.fail("port " + reader.tokens[t] + " listed twice");
        seen[found->second] = 1;
        mapping.push_back(found->second);
    }
    if (mapping.size() != model_names.size())
        reader.fail("the model has " + std::to_string(model_names.size()) + " data ports, the file lists " +
                    std::to_string(mapping.size()));
    return mapping;
}

} // namespace

// ----------------------------------------------------------------------------
// Reading
// ----------------------------------------------------------------------------

std::vector<Pattern> read_patterns(const std::string& path, const Model& model)
{
    PatternReader reader(path);
    std::vector<Pattern> patterns;
    std::vector<std::string> input_names, output_names;
    for (int i : model.data_inputs) input_names.push_back(model.inputs[i].name);
    for (int o : model.data_outputs) output_names.push_back(model.outputs[o].name);
    std::vector<int> input_map, output_map;
    bool have_format = false, have_design = false, have_length = false, have_inputs = false, have_outputs = false;
    bool in_pattern = false;
    int chains = static_cast<int>(model.chains.size());
    Pattern current;
    std::vector<uint8_t> loaded, unloaded;
    bool have_in = false, have_out = false;

    while (reader.next()) {
        const std::string& record = reader.tokens[0];
        if (!have_format) {
            if (reader.tokens.size() != 3 || record != "format" || reader.tokens[1] != "spectrum_engine-patterns" ||
                reader.tokens[2] != "1")
                reader.fail("expected 'format spectrum_engine-patterns 1' first");
            have_format = true;
            continue;
        }

        // header
        if (!in_pattern && record != "pattern") {
            if (!patterns.empty()) reader.fail("header record after the first pattern");
            if (record == "design") {
                if (reader.tokens.size() != 2 || have_design) reader.fail("bad design record");
                have_design = true;
            } else if (record == "length") {
                if (reader.tokens.size() != 2 || have_length) reader.fail("bad length record");
                if (reader.integer(1) != model.length)
                    reader.fail("length differs from the model's longest chain (" + std::to_string(model.length) + ")");
                have_length = true;
            } else if (record == "inputs") {
                if (have_inputs) reader.fail("second inputs record");
                input_map = match_ports(reader, input_names);
                have_inputs = true;
            } else if (record == "outputs") {
                if (have_outputs) reader.fail("second outputs record");
                output_map = match_ports(reader, output_names);
                have_outputs = true;
            } else {
                reader.fail("unknown record");
            }
            continue;
        }

        if (record == "pattern") {
            if (in_pattern) reader.fail("pattern before the previous one's end");
            if (!have_design || !have_length || !have_inputs || !have_outputs)
                reader.fail("header incomplete (design, length, inputs and outputs)");
            if (reader.tokens.size() < 3) reader.fail("pattern record too short");
            if (reader.integer(1) != static_cast<long>(patterns.size()))
                reader.fail("expected pattern " + std::to_string(patterns.size()));
            current = Pattern();
            const std::string& kind = reader.tokens[2];
            if (kind == "flush") {
                if (reader.tokens.size() != 3) reader.fail("flush takes no port");
                if (!patterns.empty()) reader.fail("the flush pattern must be pattern 0");
                current.kind = PatternKind::Flush;
            } else if (kind == "capture" || kind == "reset") {
                if (reader.tokens.size() != 4) reader.fail("expected a port name");
                if (patterns.empty()) reader.fail("pattern 0 must be the flush pattern");
                current.kind = kind == "capture" ? PatternKind::Capture : PatternKind::Reset;
                current.port = model.find_input(reader.tokens[3]);
                bool valid = false;
                if (current.port >= 0) {
                    InputRole role = model.inputs[current.port].role;
                    valid = kind == "capture" ? (role == InputRole::ClockDsp || role == InputRole::ClockFabric)
                                              : (role == InputRole::ResetDsp || role == InputRole::ResetFabric);
                }
                if (!valid) reader.fail("port " + reader.tokens[3] + " is not a " +
                                        (kind == "capture" ? "clock" : "reset") + " input of the model");
            } else {
                reader.fail("unknown pattern kind");
            }
            current.load.assign(chains, {});
            current.unload.assign(chains, {});
            loaded.assign(chains, 0);
            unloaded.assign(chains, 0);
            have_in = have_out = false;
            in_pattern = true;
        } else if (record == "load" || record == "unload") {
            if (reader.tokens.size() != 3) reader.fail("expected '<chain> <bits>'");
            long chain = reader.integer(1);
            if (chain >= chains) reader.fail("no chain " + std::to_string(chain));
            bool is_load = record == "load";
            auto& seen = is_load ? loaded : unloaded;
            if (seen[chain]) reader.fail("second " + record + " of chain " + std::to_string(chain));
            seen[chain] = 1;
            auto bits = reader.bits(2, model.chains[chain].length, !is_load);
            (is_load ? current.load : current.unload)[chain] = bits;
        } else if (record == "in") {
            if (current.kind == PatternKind::Flush) reader.fail("a flush pattern has no inputs");
            if (have_in) reader.fail("second in record");
            auto bits = reader.bits(1, input_map.size(), false);
            current.in.assign(input_map.size(), 0);
            for (size_t i = 0; i < bits.size(); ++i) current.in[input_map[i]] = bits[i];
            have_in = true;
        } else if (record == "out") {
            if (current.kind == PatternKind::Flush) reader.fail("a flush pattern has no outputs");
            if (have_out) reader.fail("second out record");
            reader.bits(1, output_map.size(), true);
            have_out = true;
        } else if (record == "end") {
            if (reader.tokens.size() != 1) reader.fail("end takes no fields");
            for (int c = 0; c < chains; ++c)
                if (!loaded[c]) reader.fail("pattern has no load of chain " + std::to_string(c));
            if (current.kind != PatternKind::Flush && !have_in) reader.fail("pattern has no in record");
            patterns.push_back(current);
            in_pattern = false;
        } else {
            reader.fail("unknown record");
        }
    }
    if (!have_format) throw FormatError(path + ": empty pattern file");
    if (in_pattern) throw FormatError(path + ": last pattern has no end");
    if (patterns.empty()) throw FormatError(path + ": no patterns");
    return patterns;
}

// ----------------------------------------------------------------------------
// Writing
// ----------------------------------------------------------------------------

void write_patterns(const std::string& path, const Model& model, const std::vector<Pattern>& patterns,
                    const std::vector<std::string>& comments)
{
    std::string temporary = path + ".partial";
    FILE* file = std::fopen(temporary.c_str(), "w");
    if (!file) throw CheckError(path + ": cannot be written");
    for (auto& line : comments) std::fprintf(file, "# %s\n", line.c_str());
    std::fprintf(file, "format spectrum_engine-patterns 1\n");
    std::fprintf(file, "design %s\n", model.design.c_str());
    std::fprintf(file, "length %d\n", model.length);
    std::fprintf(file, "inputs");
    for (int i : model.data_inputs) std::fprintf(file, " %s", model.inputs[i].name.c_str());
    std::fprintf(file, "\noutputs");
    for (int o : model.data_outputs) std::fprintf(file, " %s", model.outputs[o].name.c_str());
    std::fprintf(file, "\n");

    for (size_t n = 0; n < patterns.size(); ++n) {
        const Pattern& pattern = patterns[n];
        switch (pattern.kind) {
        case PatternKind::Flush: std::fprintf(file, "pattern %zu flush\n", n); break;
        case PatternKind::Capture:
            std::fprintf(file, "pattern %zu capture %s\n", n, model.inputs[pattern.port].name.c_str());
            break;
        case PatternKind::Reset:
            std::fprintf(file, "pattern %zu reset %s\n", n, model.inputs[pattern.port].name.c_str());
            break;
        }
        for (size_t c = 0; c < model.chains.size(); ++c)
            std::fprintf(file, "%s\n", bit_record("load " + std::to_string(c), pattern.load[c]).c_str());
        if (pattern.kind != PatternKind::Flush) {
            std::fprintf(file, "%s\n", bit_record("in", pattern.in).c_str());
            std::fprintf(file, "%s\n", bit_record("out", pattern.out).c_str());
        }
        for (size_t c = 0; c < model.chains.size(); ++c)
            std::fprintf(file, "%s\n", bit_record("unload " + std::to_string(c), pattern.unload[c]).c_str());
        std::fprintf(file, "end\n");
    }
    bool failed = std::ferror(file) != 0;
    failed |= std::fclose(file) != 0;
    if (failed || std::rename(temporary.c_str(), path.c_str()) != 0) throw CheckError(path + ": write failed");
}

Pattern flush_pattern(const Model& model)
{
    static const uint8_t SEQUENCE[] = {0, 0, 1, 1};
    Pattern pattern;
    pattern.kind = PatternKind::Flush;
    for (auto& chain : model.chains) {
        std::vector<uint8_t> bits(chain.length);
        for (int p = 0; p < chain.length; ++p) bits[p] = SEQUENCE[p % 4];
        pattern.load.push_back(bits);
        pattern.unload.push_back(bits);
    }
    return pattern;
}
