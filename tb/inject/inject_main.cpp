#include <memory>

#include "verilated.h"
#include "Vtb_inject_top.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // A failing bench ends with $fatal. Verilator would exit on it at once, so it is made to stop like
    // $finish instead, and the injector's final block still writes the counters as it does under Icarus.
    context->fatalOnError(false);

    const std::unique_ptr<Vtb_inject_top> top{new Vtb_inject_top{context.get(), ""}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    return context->gotError() ? 1 : 0;
}
