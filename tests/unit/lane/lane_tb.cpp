// ============================================================================
// lane_tb.cpp : exhaustive check of the combiner lane arithmetic
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vtdic_lane.h"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------------
// Reference arithmetic
// ----------------------------------------------------------------------------

// Nearest integer to n / s, halves away from zero, by plain integer division.
int round_div(int n, int s)
{
    int magnitude = n < 0 ? -n : n;
    int quotient = (2 * magnitude + s) / (2 * s);
    return n < 0 ? -quotient : quotient;
}

unsigned make_cell(int i, int q, unsigned csi)
{
    return ((static_cast<unsigned>(i) & 0x3f) << 10) | ((static_cast<unsigned>(q) & 0x3f) << 4) | (csi & 0xf);
}

unsigned expected_combine(unsigned cell0, unsigned cell1, bool zero0, bool zero1, bool &in_range)
{
    int i0 = static_cast<int>((cell0 >> 10) & 0x3f);
    int q0 = static_cast<int>((cell0 >> 4) & 0x3f);
    int i1 = static_cast<int>((cell1 >> 10) & 0x3f);
    int q1 = static_cast<int>((cell1 >> 4) & 0x3f);
    i0 = i0 >= 32 ? i0 - 64 : i0;
    q0 = q0 >= 32 ? q0 - 64 : q0;
    i1 = i1 >= 32 ? i1 - 64 : i1;
    q1 = q1 >= 32 ? q1 - 64 : q1;

    int weight0 = zero0 ? 0 : static_cast<int>(cell0 & 0xf);
    int weight1 = zero1 ? 0 : static_cast<int>(cell1 & 0xf);
    int sum = weight0 + weight1;
    in_range = true;
    if (sum == 0)
        return 0;

    int out_i = round_div(weight0 * i0 + weight1 * i1, sum);
    int out_q = round_div(weight0 * q0 + weight1 * q1, sum);
    in_range = out_i >= -32 && out_i <= 31 && out_q >= -32 && out_q <= 31;
    return make_cell(out_i, out_q, sum > 15 ? 15 : sum);
}

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------

struct Bench {
    VerilatedContext context;
    std::unique_ptr<Vtdic_lane> lane;
    unsigned long passed = 0;
    unsigned long failed = 0;

    Bench() : lane(new Vtdic_lane(&context)) {}

    void tick()
    {
        lane->clk = 0;
        lane->eval();
        lane->clk = 1;
        lane->eval();
    }

    void reset()
    {
        lane->clk = 0;
        lane->rst_n = 0;
        lane->eval();
        lane->rst_n = 1;
        lane->eval();
    }

    void check(const char *group, unsigned cell0, unsigned cell1, bool zero0, bool zero1, unsigned expected, bool ok)
    {
        unsigned got = lane->result;
        if (ok && got == expected) {
            passed++;
            return;
        }
        if (failed < 20)
            std::printf("FAIL %s: cell0=%04x cell1=%04x zero0=%d zero1=%d expected=%04x got=%04x%s\n",
                        group, cell0, cell1, zero0, zero1, expected, got, ok ? "" : " (reference out of range)");
        failed++;
    }

    // Both stages are checked in one cycle: the result is combinational
    // from the register loaded at this edge.
    void apply(bool div, unsigned cell0, unsigned cell1, bool zero0, bool zero1)
    {
        lane->cfg_div = div;
        lane->cell0 = cell0;
        lane->cell1 = cell1;
        lane->zero0 = zero0;
        lane->zero1 = zero1;
        tick();
    }
};

}  // namespace

int main(int argc, char **argv)
{
    Bench bench;
    bench.context.commandArgs(argc, argv);
    bench.reset();

    // Diversity, every weight and sample pair, with and without lost branches
    for (int lost = 0; lost < 4; lost++) {
        bool zero0 = (lost & 1) != 0;
        bool zero1 = (lost & 2) != 0;
        const char *group = lost == 0 ? "combine" : "lost branch";
        for (unsigned c0 = 0; c0 < 16; c0++) {
            for (unsigned c1 = 0; c1 < 16; c1++) {
                for (int i0 = -32; i0 < 32; i0++) {
                    for (int i1 = -32; i1 < 32; i1++) {
                        // Q takes the swapped pair and so sees every combination too
                        unsigned cell0 = make_cell(i0, i1, c0);
                        unsigned cell1 = make_cell(i1, i0, c1);
                        bool in_range = true;
                        unsigned expected = expected_combine(cell0, cell1, zero0, zero1, in_range);
                        bench.apply(true, cell0, cell1, zero0, zero1);
                        bench.check(group, cell0, cell1, zero0, zero1, expected, in_range);
                    }
                }
            }
        }
    }

    // Single branch, every cell value passes unchanged
    for (unsigned cell0 = 0; cell0 < 0x10000; cell0++) {
        unsigned cell1 = (cell0 * 40503u + 12345u) & 0xffff;
        bool zero0 = (cell0 & 0x100) != 0;
        bool zero1 = (cell0 & 0x200) != 0;
        bench.apply(false, cell0, cell1, zero0, zero1);
        bench.check("pass-through", cell0, cell1, zero0, zero1, cell0, true);
    }

    bench.lane->final();
    std::printf("lane: %lu passed, %lu failed\n", bench.passed, bench.failed);
    return bench.failed == 0 && bench.passed > 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
