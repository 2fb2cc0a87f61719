#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    // WINDOW
    // Without +saif_file the run only simulates, so that it can find the
    // window's FIGUREs first.
    const std::string file = plusarg(*context, "saif_file=");
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(*context, "saif_from_ns=").c_str()) * per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(*context, "saif_to_ns=").c_str()) * per_ns);
    std::unique_ptr<VerilatedSaifC> trace;
    uint64_t opened = 0;
    uint64_t closed = 0;

    // SIMULATION
    // Recording opens at the first time step at or after the window's start.
    // It closes at the window's end, before the step that follows it, so the
    // values then are the ones that held up to the end.
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!file.empty() && !trace && !closed && now >= from) {
            trace = std::make_unique<VerilatedSaifC>();
            bench->trace(trace.get(), 99);
            trace->open(file.c_str());
            opened = now;
        }
        if (trace) trace->dump(now);
        if (!bench->eventsPending()) break;

        const uint64_t next = bench->nextTimeSlot();
        if (trace && next > to) {
            trace->dump(std::max(to, now));
            trace->close();
            trace.reset();
            closed = std::max(to, now);
        }
        context->time(next);
    }
    if (trace) {
        trace->close();
        trace.reset();
        closed = context->time();
    }
    bench->final();

    if (!file.empty()) {
        std::printf("SAIF WINDOW %" PRIu64 " %" PRIu64 "\n", opened, closed);
    }
    return 0;
}
