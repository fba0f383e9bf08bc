# Firmware Memory Map

## 1. Build

The firmware is built by `make -C firmware BUILD=<folder>` with riscv64-unknown-elf-gcc 14.2.0, `-march=rv32im -mabi=ilp32 -Os -flto -ffreestanding -nostdlib`, linked with libgcc for the 64-bit divisions and shifts. It contains `firmware/crt0.S`, `main.c`, `fit.c` and the solver and spline sources in `csrc/`. The build writes `firmware.elf`, `firmware.hex` (4,096 words for `$readmemh`, with one comment line that Verilator and Yosys both accept), `firmware.map`, `firmware.lst`, the size report `firmware.size` and the stack report `firmware.stack`.

The first build used `-O2`, and the link failed with `region 'program' overflowed by 1256 bytes`. The `-O2` code was 17,304 bytes against 14,264 bytes at `-Os`, so the firmware is built with `-Os`. With the solver's knot bounds of the loop stability fix, the `-Os` build without link-time optimization failed with `region 'program' overflowed by 408 bytes`, and the firmware is now linked with `-flto`. The link must repeat `-ffunction-sections -fdata-sections`, because otherwise the link-time code lands in one section that `--gc-sections` cannot trim, and the image is 488 bytes larger.

## 2. Program memory

The program memory of 16,384 bytes holds the code and the read-only data. The sections of the build with the solver sources as they stood at the last run (section 6) are given in the following table, from `riscv64-unknown-elf-size -A` and `riscv64-unknown-elf-nm -S`.

| Section | Bytes | Contents |
|---|---|---|
| .text | 14,952 | code, of which main 9,728 (with the solve and the visit steps inlined by the link-time optimization), `__divdi3` 1,140 and `__moddi3` 1,100 |
| .rodata | 320 | `__clz_tab` 256, CRC nibble table 64 |
| .data | 0 | none |
| Total | 15,272 | 93.2 % of 16,384, 1,112 bytes free |

The ADAPT gate (the firmware visits an element and restores its unity table
only once the host has set the element's bit) brought the image to 15,384
bytes, 1,000 bytes free, in the build of commit 481fd99, and the idle wait
while no bit is set to 15,436 bytes, 948 free. A program memory of
24 KB was tried and dropped, because the CPU then missed its out-of-context
target (`runs/pnr-adapt.md`, section 3.3).

The firmware changes after the review of the adaptation hardware (CAP_TAKEN check, correlator time-out from N, sums count check, one checksum per element) added 276 bytes to the previous firmware at `-Os` with the same solver sources. The solver and spline sources are shared with the model, so every change of `csrc/` must be followed by a firmware build, which fails at the link when the image no longer fits.

## 3. Data memory

The data memory of 32,768 bytes at 0x0001_0000 holds the kept copy, the zeroed variables and the stack, as given in the following table.

| Region | Address | Bytes | Contents |
|---|---|---|---|
| .persist | 0x0001_0000 | 2,432 | header of 16 bytes with its checksum, four element copies of 604 bytes each with its own checksum, kept across a CPU reset |
| .bss | 0x0001_0980 | 21,292 | solver workspace 19,328 (factor 16,640), cross terms 1,024, trial coefficients 512, segments 416 |
| free | 0x0001_5CAC | 6,996 | unused |
| stack | 0x0001_7800 | 2,048 | reserved, grows down from 0x0001_8000 |

The Gram matrix of 2,080 complex 64-bit sums takes 33,280 bytes and cannot be copied into data memory. The accumulator's Gram window has exactly the layout of the solver's array (entry e at word 0x4000 + 4e, real part before imaginary part, low word first), so the solver reads it in place through the register bus at 0x8001_0000. The 64 cross terms are copied into data memory.

## 4. Stack

`firmware/stack_depth.py` reads the disassembly, takes every downward move of sp in a function as its frame and follows every `jal` and `j` to the start of another function. It fails on recursion, on an indirect call and on any other write to sp. The worst-case chain is given in the following table.

| Function | Frame (bytes) |
|---|---|
| main | 304 |
| div_factor | 48 |
| round_div | 48 |
| `__divdi3`, `__moddi3` | 0 |
| Total | 400 |

The link-time optimization inlines fit_solve and dpd_solve into main, whose frame grows from 176 to 304 bytes, and the bound falls from 480 to 400 bytes.

crt0 paints the reserved stack with 0x5AC55AC5, and the subsystem testbench counts the painted words left at the end of every run. Every subsystem run of the final build used 388 bytes, which is below the bound of 400 bytes and leaves 1,660 bytes of the 2,048 reserved (468 bytes against a bound of 480 before the link-time optimization). The link asserts that .bss ends below the reserved stack.

The check is seen to fail on a broken copy of the listing in every `negative` run. An added `jalr a5` in round_div gives `indirect call 'jalr a5'` and `FAIL, the depth cannot be bounded`.

## 5. Visit time

The subsystem testbench (`tests/subsystem`) runs the firmware on the CPU RTL with the real register block, observation unit, capture unit and accumulator, and traces every firmware access against TIME. `tests/subsystem/visit_times.py` takes the steps from the FW_STATE writes. The testbench holds the CPU while it copies the buffers and sums for the checker, and these holds are taken out of the solve, the visit and the round. The times of the full run (N = 16,384, one round) in cpu_clk cycles at 50 MHz are given in the following table. The capture and correlation columns are those of the last capture of the visit, and the visit includes every capture of the acquisition.

| Visit | Element | Fitted unknowns | Captures | Capture | Correlation | Accumulation | Solve | Table write | Swap | Visit |
|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 0 | 20 | 5 | 14,773 | 123,449 | 410,038 | 1,614,365 | 118,840 | 13,376 | 2,845,696 |
| 1 | 1 | 20 | 7 | 14,792 | 123,428 | 410,038 | 1,614,781 | 118,749 | 13,376 | 3,121,395 |
| 2 | 2 | 20 | 10 | 14,830 | 123,442 | 410,038 | 1,615,177 | 118,789 | 13,376 | 3,535,061 |
| 3 | 3 | 52 | 8 | 14,811 | 123,442 | 410,038 | 4,278,371 | 120,570 | 13,376 | 5,924,546 |

A capture takes 295 us, of which 273 us are the 16,384 samples and the rest is the wait for the settle time after the OBS_PHASE write. The correlation takes 2.47 ms. The correlator bound of 12*N + 100 acc_clk cycles is 122,943 cpu_clk cycles, and the column adds the COR_START write, the polling and the five result reads. The firmware's correlator time-out is 10*N + 2,000 cycles (165,840 at N = 16,384), so it is 1.34 times the measured time. The accumulation takes 8.20 ms, which is the 655,960 acc_clk cycles of the accumulator pipeline (the fit pass of the requirement, given there as about 7 ms). The solve is dominated by the products of the Gram rows with the coefficients, which every fitted row, the gain and the residual repeat over all 64 unknowns. The swap column includes the element's checksum and its status words.

The round of the four elements took 15.4 million cycles (309 ms), so every element is refitted about three times a second. A capture with its correlation takes about 138,000 cycles, so the 26 acquisition captures of this first round (of 30 in all) took about 3.6 million cycles, which a round of elements that already know their delay does not spend.

## 6. Runs

The short runs come from `make -C tests/subsystem -j3 all`, which took between 9 min 10 s and 9 min 59 s of wall time with its five runs in three slots, and the full run from `make -C tests/subsystem full` (22 min 32 s to 25 min 58 s). The short runs use a plain two-flop model of dpd_sync, because the metastability model of the about 45 synchronizers of the register block and the units makes the bench four times slower (0.27 against 1.1 ms of simulated time per second). The full run keeps the metastability model. The results of the last runs, with the firmware linked with `-flto`, are given in the following table.

| Run | Event | Visits | Solved | Swapped | Checks passed | Failed |
|---|---|---|---|---|---|---|
| short, N = 512 | none | 4 | 4 | 4 | 2,028 | 0 |
| reset-sealed | CPU reset between visits 1 and 2 | 6 | 6 | 6 | 2,527 | 0 |
| reset-open | CPU reset after 100 table writes of visit 1 | 5 | 5 | 5 | 2,281 | 0 |
| select | host OBS_SELECT write before the first CAP_START of visit 1 | 4 | 3 | 3 | 1,785 | 0 |
| sums | host ACC_START 100,000 cycles into the solve of visit 4 | 5 | 4 | 4 | 2,032 | 0 |
| full, N = 16,384 | none | 4 | 4 | 4 | 2,028 | 0 |

The first check of the short, reset-sealed and reset-open runs failed on element 3, whose tables differed from the model in 14 to 16 words, while the firmware's tables equalled the host build's. The model's solver and the C solver were being changed one after the other by the loop stability fix, and the same runs passed when checked again after the model's change. The full run of the table was made with the final sources. An earlier full run, whose firmware was built before the C solver's change and checked after the model's, failed the same way on element 3 (17 words), and one made wholly before the fix passed with step times within 2 % of the table.

In the reset-open run the CPU reset came after 100 of the 208 table writes of element 1. Every table write landed in the shadow bank, the applied bank of element 1 did not change until the firmware wrote its unity table (256 words) to the shadow bank and swapped it, and elements 0, 2 and 3 went on from their copies (FW_START 0x00020022). In the select run the capture unit refused the start (CAP_STATUS 0x0001000A), and the visit ended without an accumulation, a table write or a swap. In the sums run ACC_STATUS[31:16] read 0x105 at the end of the accumulation and 0x106 after the solve, and the fit was discarded (FLAGS[10], FW_FAULTS code 9).

The negative step caught every planted fault: a changed Gram word given to the host build, an indirect call in the listing, a changed Gram word, a changed table write and a table write moved to the applied bank in copies of the short run, an ACC_START added after the host's select write in a copy of the select run, and a cleared sums flag in a copy of the sums run. A unit port left unconnected in the testbench fails the Verilator build (PINMISSING, enabled again after `-Wno-lint`). This was seen on the testbench without the connection of the new obs_released port.

## 7. Not measured

The solve of a fully excited element (60 fitted unknowns, the most that 16-bit observations reach) was not run, and its time is extrapolated from the table at about 5 million cycles. A CPU reset in the start's unity restore was not run. The firmware was not run on hardware.
