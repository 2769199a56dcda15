// Scan shift harness

#include <cstdint>
#include <fstream>
#include <iostream>
#include <memory>
#include <string>

#include "Vscan_shift_top.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    if (argc < 3) {
        std::cerr << "usage: scan_shift STIMULUS RESPONSE [+verilator+...]\n";
        return 2;
    }
    std::ifstream stimulus(argv[1]);
    std::ofstream response(argv[2]);
    if (!stimulus || !response) {
        std::cerr << "cannot open " << argv[1] << " or " << argv[2] << "\n";
        return 2;
    }

    // settle with both clocks low
    auto top = std::make_unique<Vscan_shift_top>(context.get());
    top->core_clk = 0;
    top->fab_clk = 0;
    top->scan_in = 0;
    top->eval();

    // One shift cycle is a core_clk pulse followed by a fab_clk pulse. A chain that
    // runs from a core_clk flop into a fab_clk flop then passes a bit through both
    // in one cycle and shows up one flop short.
    std::string line;
    long cycle = 0;
    while (std::getline(stimulus, line)) {
        top->scan_in = std::stoull(line, nullptr, 16);
        top->eval();
        top->core_clk = 1;
        top->eval();
        top->core_clk = 0;
        top->eval();
        top->fab_clk = 1;
        top->eval();
        top->fab_clk = 0;
        top->eval();
        response << std::hex << static_cast<uint64_t>(top->scan_out) << '\n';
        cycle++;
        if (cycle % 500 == 0) {
            std::cout << "  shifted " << cycle << " cycles" << std::endl;
        }
    }
    top->final();
    std::cout << "  shifted " << cycle << " cycles in all" << std::endl;
    return response.good() ? 0 : 2;
}
