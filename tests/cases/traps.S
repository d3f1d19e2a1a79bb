#include "test.h"

  .text
  .globl main
main:
  mv s10, ra
  la s0, buffer

  // ecall and ebreak return past themselves
  li a0, 1
  ecall
  addi a0, a0, 1
  ebreak
  addi a0, a0, 1
  sig a0
  check a0, 3

  // illegal instructions
  .word 0x00000000
  .word 0xffffffff
  .word 0x80000033
  .word 0x0000707f
  csrr a1, 0x7c0
  csrw mhartid, a0
  csrrs a1, mvendorid, a0

  // misaligned loads leave rd unchanged
  li a2, 0x77
  lw a2, 1(s0)
  lw a2, 2(s0)
  lh a2, 1(s0)
  lhu a2, 3(s0)
  sig a2
  check a2, 0x77

  // misaligned stores write nothing
  li a0, -1
  sw a0, 2(s0)
  sh a0, 1(s0)
  sh a0, 5(s0)
  lw a2, 0(s0)
  sig a2
  check a2, 0x01234567
  lw a2, 4(s0)
  check a2, 0x89abcdef

  // misaligned jump targets trap at the jump; the link is not written
  li a3, 0x55
  la t0, 1f
  resume_at 1f
  jalr a3, 2(t0)
1:
  sig a3
  check a3, 0x55
  resume_at 1f
  .word 0x0060006f
1:
  resume_at 1f
  .word 0x00000363
1:

  // a branch not taken to a misaligned target does not trap
  .word 0x00001363
  lw a4, SIG_TRAPS(x0)
  sig a4

  // fetch outside the scratchpad
  li t0, SDRAM_BASE
  resume_at 1f
  jalr ra, 0(t0)
1:
  li t0, 0x4000
  resume_at 1f
  jr t0
1:
  li t0, 0x10000000
  resume_at 1f
  jr t0
1:

  // register bus errors
  li t0, DIO_BASE
  li a2, 0x99
  lw a2, 0(t0)
  sig a2
  check a2, 0x99
  sw a2, 4(t0)
  li t0, 0x10060000
  lbu a2, 3(t0)
  sh a2, 2(t0)
  check a2, 0x99

  // trap state after the handler
  csrr a2, mstatus
  li a1, 0x1888
  and a2, a2, a1
  sig a2
  check a2, 0x1880

  lw a4, SIG_TRAPS(x0)
  sig a4
  check a4, 26
  li t0, 0
  mv ra, s10
  ret

  .data
  .balign 4
buffer:
  .word 0x01234567, 0x89abcdef
