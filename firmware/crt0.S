// ============================================================================
// crt0.S   Reset entry, data copy and stack setup
// ============================================================================

    .section .text.start, "ax"
    .globl  _start
_start:
    la      sp, __stack_top

    // Initialised data from program memory
    la      t0, __data_load
    la      t1, __data_start
    la      t2, __data_end
1:  bgeu    t1, t2, 2f
    lw      t3, 0(t0)
    sw      t3, 0(t1)
    addi    t0, t0, 4
    addi    t1, t1, 4
    j       1b

    // Zero .bss, never the kept copy below it
2:  la      t1, __bss_start
    la      t2, __bss_end
3:  bgeu    t1, t2, 4f
    sw      zero, 0(t1)
    addi    t1, t1, 4
    j       3b

    // Stack paint for the measured stack depth
4:  la      t1, __stack_limit
    li      t3, 0x5AC55AC5
5:  bgeu    t1, sp, 6f
    sw      t3, 0(t1)
    addi    t1, t1, 4
    j       5b

6:  call    main

    // main never returns, a return halts the core
    ebreak
