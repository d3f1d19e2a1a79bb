#include "test.h"

  .text
  .globl main
main:
  mv s10, ra
  la s0, operands
  li s1, 0

  // every branch over every operand pair, one bit per outcome
outer:
  slli t0, s1, 2
  add t0, s0, t0
  lw a0, 0(t0)
  li s2, 0
inner:
  slli t0, s2, 2
  add t0, s0, t0
  lw a1, 0(t0)
  li a2, 0
  beq a0, a1, 1f
  ori a2, a2, 1
1:
  bne a0, a1, 1f
  ori a2, a2, 2
1:
  blt a0, a1, 1f
  ori a2, a2, 4
1:
  bge a0, a1, 1f
  ori a2, a2, 8
1:
  bltu a0, a1, 1f
  ori a2, a2, 16
1:
  bgeu a0, a1, 1f
  ori a2, a2, 32
1:
  sig a2
  addi s2, s2, 1
  li t0, 5
  blt s2, t0, inner
  addi s1, s1, 1
  blt s1, t0, outer

  // backward branch loop
  li a0, 0
  li a1, 10
loop:
  addi a0, a0, 3
  addi a1, a1, -1
  bnez a1, loop
  sig a0
  check a0, 30

  // jal link value and target
  jal a0, 1f
link_jal:
  li a2, 0xbad
  sig a2
1:
  la a1, link_jal
  sub a2, a0, a1
  sig a2
  check a2, 0

  // jalr with offset and bit 0 cleared
  la a0, target_jalr
  addi a0, a0, -7
  jalr a1, 8(a0)
link_jalr:
  li a2, 0xbad
  sig a2
target_jalr:
  la a3, link_jalr
  sub a2, a1, a3
  sig a2
  check a2, 0

  // jalr with rd equal to rs1
  la t1, target_same
  jalr t1, 0(t1)
link_same:
  nop
target_same:
  la a3, link_same
  sub a2, t1, a3
  check a2, 0

  // calls and returns
  li a0, 5
  call triple
  call triple
  sig a0
  check a0, 45

  // a taken branch right after a load that feeds it
  la t0, operands
  lw a0, 4(t0)
  beqz a0, 1f
  li a2, 1
  j 2f
1:
  li a2, 2
2:
  sig a2
  check a2, 1

  mv ra, s10
  ret

triple:
  slli t0, a0, 1
  add a0, a0, t0
  ret

  .data
  .balign 4
operands:
  .word 0, 1, -1, 0x80000000, 0x7fffffff
