#include "test.h"

  .section .init, "ax"
  .globl _reset
_reset:
  j _start

  .text
  .globl _start
_start:
  li sp, SCRATCH_TOP
  la t0, trap_entry
  csrw mtvec, t0
  li s11, SIG_DATA
  call main
  j test_done

  .globl test_done
test_done:
  sw x1, SIG_REGS + 4(x0)
  sw x2, SIG_REGS + 8(x0)
  sw x3, SIG_REGS + 12(x0)
  sw x4, SIG_REGS + 16(x0)
  sw x5, SIG_REGS + 20(x0)
  sw x6, SIG_REGS + 24(x0)
  sw x7, SIG_REGS + 28(x0)
  sw x8, SIG_REGS + 32(x0)
  sw x9, SIG_REGS + 36(x0)
  sw x10, SIG_REGS + 40(x0)
  sw x11, SIG_REGS + 44(x0)
  sw x12, SIG_REGS + 48(x0)
  sw x13, SIG_REGS + 52(x0)
  sw x14, SIG_REGS + 56(x0)
  sw x15, SIG_REGS + 60(x0)
  sw x16, SIG_REGS + 64(x0)
  sw x17, SIG_REGS + 68(x0)
  sw x18, SIG_REGS + 72(x0)
  sw x19, SIG_REGS + 76(x0)
  sw x20, SIG_REGS + 80(x0)
  sw x21, SIG_REGS + 84(x0)
  sw x22, SIG_REGS + 88(x0)
  sw x23, SIG_REGS + 92(x0)
  sw x24, SIG_REGS + 96(x0)
  sw x25, SIG_REGS + 100(x0)
  sw x26, SIG_REGS + 104(x0)
  sw x27, SIG_REGS + 108(x0)
  sw x28, SIG_REGS + 112(x0)
  sw x29, SIG_REGS + 116(x0)
  sw x30, SIG_REGS + 120(x0)
  sw x31, SIG_REGS + 124(x0)
  li t0, DONE_ADDR
  li t1, DONE_VALUE
  sw t1, 0(t0)
1:
  j 1b

  .balign 4
  .globl trap_entry
trap_entry:
  sw t0, TRAP_SAVE + 0(x0)
  sw t1, TRAP_SAVE + 4(x0)
  sw t2, TRAP_SAVE + 8(x0)
  sw t3, TRAP_SAVE + 12(x0)
  csrr t0, mcause

  // log entry: mcause, mepc, mtval
  lw t1, SIG_TRAPS(x0)
  addi t2, t1, 1
  sw t2, SIG_TRAPS(x0)
  li t2, SIG_TRAP_MAX
  bgeu t1, t2, dispatch
  slli t2, t1, 3
  slli t1, t1, 2
  add t1, t1, t2
  addi t1, t1, SIG_TRAP_LOG
  sw t0, 0(t1)
  sw x0, 4(t1)
  sw x0, 8(t1)
  bltz t0, dispatch
  csrr t2, mepc
  sw t2, 4(t1)

  // mtval is logged only where it holds an address
  li t2, 8
  bgeu t0, t2, dispatch
  addi t2, t0, -2
  li t3, 1
  bleu t2, t3, dispatch
  csrr t2, mtval
  sw t2, 8(t1)

dispatch:
  bltz t0, interrupt
  lw t1, TRAP_RESUME(x0)
  beqz t1, skip_insn
  sw x0, TRAP_RESUME(x0)
  csrw mepc, t1
  j trap_exit
skip_insn:
  csrr t1, mepc
  addi t1, t1, 4
  csrw mepc, t1
  j trap_exit

interrupt:
  lw t1, SIG_IRQS(x0)
  addi t1, t1, 1
  sw t1, SIG_IRQS(x0)
  andi t1, t0, 0x7ff
  li t2, 7
  beq t1, t2, timer_irq
  li t2, 3
  beq t1, t2, soft_irq
  li t1, 0x800
  csrc mie, t1
  j trap_exit

  // the read back makes sure the clear has reached the timer before mret
timer_irq:
  csrr t1, mhartid
  slli t1, t1, 3
  li t2, TIMER_BASE + TIMER_MTIMECMP
  add t1, t1, t2
  li t2, -1
  sw t2, 4(t1)
  sw t2, 0(t1)
  lw t2, 0(t1)
  j trap_exit
soft_irq:
  csrr t1, mhartid
  slli t1, t1, 2
  li t2, TIMER_BASE + TIMER_MSIP
  add t1, t1, t2
  sw x0, 0(t1)
  lw t2, 0(t1)

trap_exit:
  lw t0, TRAP_SAVE + 0(x0)
  lw t1, TRAP_SAVE + 4(x0)
  lw t2, TRAP_SAVE + 8(x0)
  lw t3, TRAP_SAVE + 12(x0)
  mret
