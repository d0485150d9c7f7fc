// Simulation main for the power run: SAIF activity of the windows given as +saif_window=NAME:START_NS:END_NS

#include <verilated.h>
#include <verilated_saif_c.h>

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"

struct Window {
    std::string name;
    uint64_t start;
    uint64_t end;
};

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // window bounds in simulator time units
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    std::vector<Window> windows;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        const std::string key = "+saif_window=";
        if (argument.compare(0, key.size(), key) != 0) continue;
        const std::string value = argument.substr(key.size());
        const size_t first = value.find(':');
        const size_t second = value.find(':', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "bad window %s\n", value.c_str());
            return 2;
        }
        Window window;
        window.name = value.substr(0, first);
        window.start = static_cast<uint64_t>(std::atof(value.substr(first + 1, second - first - 1).c_str()) * units_per_ns);
        window.end = static_cast<uint64_t>(std::atof(value.substr(second + 1).c_str()) * units_per_ns);
        windows.push_back(window);
    }

    // The SAIF writer takes every bit as 0 before it opens and counts a
    // toggle for each bit that is 1 then. A probe file, opened and closed at
    // the same time as the window opens, holds exactly those toggles, so
    // they can be taken off again.
    size_t next = 0;
    VerilatedSaifC* saif = nullptr;
    uint64_t opened = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && next < windows.size() && now >= windows[next].start) {
            VerilatedSaifC probe;
            top->trace(&probe, 99);
            probe.open((windows[next].name + ".probe.saif").c_str());
            probe.dump(now);
            probe.close();

            saif = new VerilatedSaifC;
            top->trace(saif, 99);
            saif->open((windows[next].name + ".saif").c_str());
            opened = now;
        }
        if (saif) {
            saif->dump(now);
            if (now >= windows[next].end) {
                saif->close();
                delete saif;
                saif = nullptr;
                std::printf("SAIF %s %llu %llu %g\n", windows[next].name.c_str(),
                            static_cast<unsigned long long>(opened), static_cast<unsigned long long>(now),
                            units_per_ns);
                ++next;
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif) {
        std::printf("SAIF %s not closed, the run ended first\n", windows[next].name.c_str());
        saif->close();
        delete saif;
    }
    top->final();
    return context->gotFinish() ? 0 : 1;
}
