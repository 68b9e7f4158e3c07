// Lane test harness

#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>

#include "Vlanes_top.h"
#include "verilated.h"

namespace {

struct Line {
    unsigned reset, scan, valid, scale_first, data, gate, accum_first;
    uint32_t product, sum, chain_sum;
    uint32_t expect_product, expect_sum, expect_chain;
};

struct Pending {
    bool valid;
    long line;
};

constexpr int kScaleLatency = 2;
constexpr int kAccumLatency = 3;
constexpr int kReportLimit = 10;

bool parse(const char* text, Line& line) {
    char tail;
    int fields = std::sscanf(text, "%u %u %u %u %x %x %u %x %x %x %x %x %x %c",
                             &line.reset, &line.scan, &line.valid, &line.scale_first, &line.data, &line.gate,
                             &line.accum_first, &line.product, &line.sum, &line.chain_sum, &line.expect_product,
                             &line.expect_sum, &line.expect_chain, &tail);
    return fields == 13 && line.reset <= 1 && line.scan <= 1 && line.valid <= 1 && line.scale_first <= 1 &&
           line.accum_first <= 1 && line.data <= 0xFFFF && line.gate <= 0xFFFF;
}

void advance(std::deque<Pending>& pipe, bool reset, bool valid, long line) {
    if (reset) {
        for (auto& stage : pipe) stage = {false, -1};
        return;
    }
    pipe.push_front({valid, line});
    pipe.pop_back();
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    const char* path = nullptr;
    for (int index = 1; index < argc; ++index) {
        if (argv[index][0] != '+') path = argv[index];
    }
    if (!path) {
        std::fprintf(stderr, "harness: no vector file given\n");
        return 2;
    }
    FILE* file = std::fopen(path, "r");
    if (!file) {
        std::fprintf(stderr, "harness: cannot open %s\n", path);
        return 2;
    }

    // read the whole vector file first
    char text[512];
    long total = 0, want_scale = 0, want_accum = 0, want_chain = 0;
    if (!std::fgets(text, sizeof text, file) ||
        std::sscanf(text, "lanes %ld %ld %ld %ld", &total, &want_scale, &want_accum, &want_chain) != 4 || total <= 0) {
        std::fprintf(stderr, "harness: %s has no header line\n", path);
        return 2;
    }
    std::unique_ptr<Line[]> lines(new Line[total]);
    for (long index = 0; index < total; ++index) {
        if (!std::fgets(text, sizeof text, file) || !parse(text, lines[index])) {
            std::fprintf(stderr, "harness: %s line %ld is missing or unreadable\n", path, index + 2);
            return 2;
        }
    }
    if (!std::fgets(text, sizeof text, file) || std::strcmp(text, "end\n") != 0) {
        std::fprintf(stderr, "harness: %s does not end after %ld lines\n", path, total);
        return 2;
    }
    std::fclose(file);
    std::printf("harness: %ld lines read from %s\n", total, path);

    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vlanes_top>(context.get());
    std::deque<Pending> scale_pipe(kScaleLatency, {false, -1});
    std::deque<Pending> accum_pipe(kAccumLatency, {false, -1});
    std::deque<Pending> chain_pipe(kScaleLatency + kAccumLatency, {false, -1});
    long checked_scale = 0, checked_accum = 0, checked_chain = 0, failed = 0;

    auto report = [&](const char* unit, long cycle, long item, const char* what, uint32_t expected, uint32_t got) {
        ++failed;
        if (failed > kReportLimit) return;
        if (item < 0) {
            std::printf("harness: FAIL %s %s at cycle %ld: expected no output, got %08x\n", unit, what, cycle, got);
            return;
        }
        const Line& line = lines[item];
        std::printf("harness: FAIL %s %s at cycle %ld for vector %ld: expected %08x, got %08x", unit, what, cycle,
                    item, expected, got);
        if (std::strcmp(unit, "scale") == 0)
            std::printf(" (data %04x gate %04x first %u)\n", line.data, line.gate, line.scale_first);
        else if (std::strcmp(unit, "accum") == 0)
            std::printf(" (product %08x sum %08x first %u)\n", line.product, line.sum, line.accum_first);
        else
            std::printf(" (data %04x gate %04x sum %08x first %u)\n", line.data, line.gate, line.chain_sum,
                        line.scale_first);
    };

    top->clk = 0;
    top->eval();
    for (long cycle = 0; cycle < total; ++cycle) {
        const Line& line = lines[cycle];

        // present this line ahead of the edge
        top->rst = line.reset;
        top->scan_en = line.scan;
        top->valid = line.valid;
        top->scale_first = line.scale_first;
        top->data = line.data;
        top->gate = line.gate;
        top->accum_first = line.accum_first;
        top->product = line.product;
        top->sum = line.sum;
        top->chain_sum = line.chain_sum;
        top->eval();
        context->timeInc(1);
        top->clk = 1;
        top->eval();
        context->timeInc(1);

        advance(scale_pipe, line.reset, line.valid, cycle);
        advance(accum_pipe, line.reset, line.valid, cycle);
        advance(chain_pipe, line.reset, line.valid, cycle);

        // compare every output after the edge
        const Pending& scale = scale_pipe.back();
        if (top->scale_valid != scale.valid) {
            report("scale", cycle, scale.line, "valid", scale.valid, top->scale_valid);
        } else if (scale.valid) {
            ++checked_scale;
            const Line& item = lines[scale.line];
            if (top->scale_product != item.expect_product)
                report("scale", cycle, scale.line, "product", item.expect_product, top->scale_product);
            else if (top->scale_first_out != item.scale_first)
                report("scale", cycle, scale.line, "first", item.scale_first, top->scale_first_out);
        }
        const Pending& accum = accum_pipe.back();
        if (top->accum_valid != accum.valid) {
            report("accum", cycle, accum.line, "valid", accum.valid, top->accum_valid);
        } else if (accum.valid) {
            ++checked_accum;
            const Line& item = lines[accum.line];
            if (top->accum_sum != item.expect_sum)
                report("accum", cycle, accum.line, "sum", item.expect_sum, top->accum_sum);
        }
        const Pending& chain = chain_pipe.back();
        if (top->chain_valid != chain.valid) {
            report("chain", cycle, chain.line, "valid", chain.valid, top->chain_valid);
        } else if (chain.valid) {
            ++checked_chain;
            const Line& item = lines[chain.line];
            if (top->chain_result != item.expect_chain)
                report("chain", cycle, chain.line, "sum", item.expect_chain, top->chain_result);
        }

        top->clk = 0;
        top->eval();
        context->timeInc(1);
        if ((cycle + 1) % 50000 == 0)
            std::printf("harness: cycle %ld, %ld failed so far\n", cycle + 1, failed);
    }
    top->final();

    // hold the counts to the generator's
    std::printf("harness: checked scale %ld accum %ld chain %ld\n", checked_scale, checked_accum, checked_chain);
    if (checked_scale != want_scale || checked_accum != want_accum || checked_chain != want_chain) {
        std::printf("harness: FAIL check counts differ from the generator's (scale %ld accum %ld chain %ld)\n",
                    want_scale, want_accum, want_chain);
        ++failed;
    }
    long passed = checked_scale + checked_accum + checked_chain - failed;
    if (passed < 0) passed = 0;
    std::printf("lanes: %ld passed, %ld failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
