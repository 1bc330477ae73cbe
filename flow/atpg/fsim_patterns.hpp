// ============================================================================
// fsim_patterns.hpp : test pattern file reading and writing
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "fsim_model.hpp"

enum class PatternKind : uint8_t { Flush, Capture, Reset };

// Bits are 0, 1 or 2 (X). Inputs and outputs follow the model's order of
// its data ports.
struct Pattern {
    PatternKind kind = PatternKind::Capture;
    int port = -1;
    std::vector<std::vector<uint8_t>> load;
    std::vector<uint8_t> in;
    std::vector<uint8_t> out;
    std::vector<std::vector<uint8_t>> unload;
};

std::vector<Pattern> read_patterns(const std::string& path, const Model& model);

void write_patterns(const std::string& path, const Model& model, const std::vector<Pattern>& patterns,
                    const std::vector<std::string>& comments);

// chain test load: 0011 repeating by position
Pattern flush_pattern(const Model& model);
