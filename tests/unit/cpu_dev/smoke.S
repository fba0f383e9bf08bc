# ============================================================================
# smoke.S   Short program touching every instruction class
# ============================================================================

    .section .text.start
    .globl _start
_start:
    li      x1, 5
    li      x2, 7
    add     x3, x1, x2
    sub     x4, x1, x2
    mul     x5, x3, x4
    mulh    x6, x4, x4
    div     x7, x5, x1
    rem     x8, x5, x2
    li      x9, 0x10000
    sw      x5, 0(x9)
    lw      x10, 0(x9)
    addi    x11, x10, 1
    lb      x12, 1(x9)
    sh      x11, 6(x9)
    lhu     x13, 6(x9)
    la      x14, table
    lw      x15, 4(x14)
    add     x16, x15, x15
    li      x17, 0x80000000
    sw      x16, 0x100(x17)
    lw      x18, 0x100(x17)
    lw      x19, 0x104(x17)
    add     x20, x18, x19
    li      x21, 3
1:  addi    x21, x21, -1
    add     x20, x20, x21
    bnez    x21, 1b
    jal     x1, 2f
    nop
2:  auipc   x22, 0
    ecall

    .section .rodata
table:
    .word 0x11111111, 0x22222222, 0x33333333
