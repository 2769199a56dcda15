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

    // Each line gives scan_in and the clocks to pulse (1 core_clk, 2 fab_clk, 3 both).
    // With both, the core_clk pulse comes first.
    std::string line;
    long cycle = 0;
    while (std::getline(stimulus, line)) {
        size_t split = line.find(' ');
        if (split == std::string::npos) {
            std::cerr << "cannot read stimulus line '" << line << "'\n";
            return 2;
        }
        int clocks = std::stoi(line.substr(split + 1));
        top->scan_in = std::stoull(line.substr(0, split), nullptr, 16);
        top->eval();
        if (clocks & 1) {
            top->core_clk = 1;
            top->eval();
            top->core_clk = 0;
            top->eval();
        }
        if (clocks & 2) {
            top->fab_clk = 1;
            top->eval();
            top->fab_clk = 0;
            top->eval();
        }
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
