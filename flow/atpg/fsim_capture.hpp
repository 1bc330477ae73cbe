// ============================================================================
// fsim_capture.hpp : capture and reset cycle simulation, good and faulty
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "fsim_model.hpp"
#include "fsim_patterns.hpp"

// Up to 64 capture or reset patterns, one a bit.
struct CaptureBlock {
    int count = 0;
    uint64_t valid = 0;
    uint64_t strobed = 0;
    std::vector<Word3> state;
    std::vector<Word3> input_low;
    std::vector<Word3> input_high;
};

CaptureBlock make_block(const Model& model, const std::vector<const Pattern*>& patterns);

struct GoodCapture {
    std::vector<Word3> low;
    std::vector<Word3> high;
    std::vector<Word3> latch;
    std::vector<Word3> next;
};

void simulate_good(const Model& model, const CaptureBlock& block, GoodCapture& good);

// expected outputs and unload of the pattern in `bit`
void fill_expected(const Model& model, const CaptureBlock& block, const GoodCapture& good, int bit, Pattern& pattern);

struct Detection {
    uint64_t detected = 0;
    uint64_t possible = 0;
};

// Single-fault propagation over one block; one instance per thread.
class CaptureFaultSimulator {
public:
    explicit CaptureFaultSimulator(const Model& model);
    Detection run(const CaptureBlock& block, const GoodCapture& good, int site, int value);

private:
    const Model& model_;
    std::vector<Word3> low_;
    std::vector<Word3> high_;
    std::vector<uint32_t> low_stamp_;
    std::vector<uint32_t> high_stamp_;
    std::vector<uint32_t> queued_stamp_;
    std::vector<uint32_t> flop_stamp_;
    std::vector<std::vector<int>> buckets_;
    std::vector<int> touched_low_;
    std::vector<int> touched_high_;
    uint32_t stamp_ = 0;
    uint32_t queue_serial_ = 0;
    int first_level_ = 0;
    int last_level_ = -1;

    void schedule(int node);
    void next_stamp();
    void begin_queue();
};
