// ============================================================================
// coverage_finish.cpp   $finish that names its own coverage file
// ============================================================================

#include "verilated.h"

#include <chrono>
#include <cstdlib>
#include <string>
#include <unistd.h>

// Built with -DVL_USER_FINISH in place of the Verilator runtime's vl_finish.
// Benches run from shared folders and several runs share one folder, so
// every run writes COVERAGE_DIR/<pid>-<ns>.dat instead of ./coverage.dat.
void vl_finish(const char* filename, int linenum, const char* hier) VL_MT_UNSAFE {
    (void)hier;
    VL_PRINTF("- %s:%d: Verilog $finish\n", filename, linenum);

    const char* directory = std::getenv("COVERAGE_DIR");
    if (directory && *directory) {
        const auto now = std::chrono::steady_clock::now().time_since_epoch();
        const long long stamp = std::chrono::duration_cast<std::chrono::nanoseconds>(now).count();
        Verilated::threadContextp()->coverageFilename(std::string{directory} + "/"
                                                      + std::to_string(getpid()) + "-"
                                                      + std::to_string(stamp) + ".dat");
    }

    Verilated::threadContextp()->gotFinish(true);
}
