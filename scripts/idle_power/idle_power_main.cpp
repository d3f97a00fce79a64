// ------------------------------------------------------------------
// idle_power_main.cpp   Verilator loop that traces every change
// ------------------------------------------------------------------

#include <memory>

#include "verilated.h"
#include "Vidle_power_top.h"
#include "Vidle_power_top___024root.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vidle_power_top> top{new Vidle_power_top{context.get(), ""}};

    // Verilator 5.046 marks no trace activity after the last assignment
    // of a delay loop, so the falling edges of the testbench clocks never
    // reach the dump. Every activity flag is raised before each dump to
    // make it compare all signals, which costs only speed.
    while (!context->gotFinish()) {
        top->eval_step();
        top->rootp->__Vm_traceActivity.fill(1);
        top->eval_end_step();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    return 0;
}
