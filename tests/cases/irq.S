#include "test.h"

#define POLL_LIMIT 20000

// wait until the interrupt count reaches n, then record whether it did
.macro wait_irqs n
  li t0, POLL_LIMIT
1:
  lw t1, SIG_IRQS(x0)
  li t2, \n
  bgeu t1, t2, 2f
  addi t0, t0, -1
  bnez t0, 1b
2:
  sltu t1, x0, t0
  sig t1
  check t1, 1
.endm

// wait until mip & mask equals value, then record whether it did
.macro wait_mip mask, value
  li t0, POLL_LIMIT
1:
  csrr t1, mip
  li t2, \mask
  and t1, t1, t2
  li t2, \value
  beq t1, t2, 2f
  addi t0, t0, -1
  bnez t0, 1b
2:
  sltu t1, x0, t0
  sig t1
  check t1, 1
.endm

  .text
  .globl main
main:
  mv s10, ra
  csrr s0, mhartid
  slli t0, s0, 2
  li s1, TIMER_BASE + TIMER_MSIP
  add s1, s1, t0
  slli t0, s0, 3
  li s2, TIMER_BASE + TIMER_MTIMECMP
  add s2, s2, t0
  li s3, TIMER_BASE
  li t0, -1
  sw t0, 4(s2)
  sw t0, 0(s2)

  // software interrupt
  li t0, 0x8
  csrw mie, t0
  csrsi mstatus, 8
  li t0, 1
  sw t0, 0(s1)
  wait_irqs 1
  lw t1, 0(s1)
  sig t1
  check t1, 0

  // timer interrupt
  li t0, 0x80
  csrw mie, t0
  li a0, 64
  call arm_timer
  wait_irqs 2

  // wfi with interrupts taken. the timer is armed with interrupts off, and armed again further
  // ahead until its match is still 32 cycles away, because a slow register bus could otherwise
  // let the interrupt be taken before the wfi, which would then wait for ever
  csrci mstatus, 8
  li a0, 64
1:
  call arm_timer
  csrr t0, mcycle
  sub t0, t0, a1
  addi t0, t0, 32
  bltu t0, a0, 2f
  slli a0, a0, 1
  j 1b
2:
  csrsi mstatus, 8
  wfi
  wait_irqs 3

  // wfi with mstatus.mie clear wakes without a trap
  csrci mstatus, 8
  li a0, 64
  call arm_timer
  wfi
  wait_mip 0x80, 0x80
  lw t1, SIG_IRQS(x0)
  sig t1
  check t1, 3
  li t0, -1
  sw t0, 4(s2)
  sw t0, 0(s2)
  lw t0, 0(s2)
  wait_mip 0x80, 0

  // pending but masked by mie
  li t0, 0x80
  csrw mie, t0
  li t0, 1
  sw t0, 0(s1)
  wait_mip 0x8, 0x8
  csrsi mstatus, 8
  nop
  nop
  nop
  nop
  csrci mstatus, 8
  lw t1, SIG_IRQS(x0)
  sig t1
  check t1, 3

  // software before timer when both are pending
  li a0, 64
  call arm_timer
  wait_mip 0x88, 0x88
  li t0, 0x88
  csrw mie, t0
  csrsi mstatus, 8
  wait_irqs 5
  csrci mstatus, 8
  lw t1, SIG_TRAP_LOG + 36(x0)
  sig t1
  check t1, 0x80000003
  lw t1, SIG_TRAP_LOG + 48(x0)
  sig t1
  check t1, 0x80000007

  // mtime moves
  lw a0, 0(s3)
  li t0, 200
1:
  addi t0, t0, -1
  bnez t0, 1b
  lw a1, 0(s3)
  sltu t1, a0, a1
  sig t1
  check t1, 1

  // mtimecmp reads back
  li t0, 0x1234
  sw t0, 0(s2)
  lw t1, 0(s2)
  lw t2, 4(s2)
  sig t1
  sig t2
  check t1, 0x1234
  check t2, 0xffffffff
  li t0, -1
  sw t0, 0(s2)

  csrw mie, x0
  li a0, 0
  li a1, 0
  li t0, 0
  li t1, 0
  li t2, 0
  mv ra, s10
  ret

// mtimecmp = mtime + a0, high word first so no early match. a1 returns mcycle from before the
// mtime read, so the match comes no earlier than mcycle a1 + a0. the read back makes sure the new
// value has reached the timer before the caller goes on
arm_timer:
  li t0, -1
  sw t0, 0(s2)
1:
  csrr a1, mcycle
  lw t1, 4(s3)
  lw t0, 0(s3)
  lw t2, 4(s3)
  bne t1, t2, 1b
  add t0, t0, a0
  sltu t2, t0, a0
  add t1, t1, t2
  sw t1, 4(s2)
  sw t0, 0(s2)
  lw t0, 0(s2)
  li t0, 0
  li t1, 0
  li t2, 0
  ret
