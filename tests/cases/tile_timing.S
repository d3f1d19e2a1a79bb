#include "test.h"

// mailbox words read by the testbench after the run
#define TIMING_COUNT    0
#define TIMING_EMPTY    4
#define TIMING_STORES   8
#define TIMING_LOADS    12
#define TIMING_SCRATCH  16
#define TIMING_MIXED    20

  .text
  .globl main
main:
  li s0, SDRAM_BASE + 0x2000
  li s1, MAILBOX_BASE
  la s6, scratch_words
  li t0, 8
  sw t0, TIMING_COUNT(s1)

  // values to store
  li a2, 0x11223344
  li a3, 0x55667788
  li a4, 0x99aabbcc
  li a5, 0xddeeff00
  li a6, 0x0badf00d
  li a7, 0x12345678
  li s2, 0x87654321
  li s3, 0x0f1e2d3c

  // two reads in a row
  csrr s4, mcycle
  csrr s5, mcycle
  sub s5, s5, s4
  sw s5, TIMING_EMPTY(s1)

  // sdram stores
  csrr s4, mcycle
  sw a2, 0(s0)
  sw a3, 4(s0)
  sw a4, 8(s0)
  sw a5, 12(s0)
  sw a6, 16(s0)
  sw a7, 20(s0)
  sw s2, 24(s0)
  sw s3, 28(s0)
  csrr s5, mcycle
  sub s5, s5, s4
  sw s5, TIMING_STORES(s1)

  // sdram loads
  // A load holds the next instruction in decode when its rd matches either source field
  // of that instruction, immediate bits included, so no rd below is x8 or a multiple of four.
  csrr s4, mcycle
  lw t0, 0(s0)
  lw t1, 4(s0)
  lw t2, 8(s0)
  lw t4, 12(s0)
  lw t5, 16(s0)
  lw t6, 20(s0)
  lw s2, 24(s0)
  lw s3, 28(s0)
  csrr s5, mcycle
  sub s5, s5, s4
  sw s5, TIMING_LOADS(s1)

  sig t0
  sig t1
  sig t2
  sig t4
  sig t5
  sig t6
  sig s2
  sig s3
  check t0, 0x11223344
  check s3, 0x0f1e2d3c

  // scratchpad loads
  csrr s4, mcycle
  lw t0, 0(s6)
  lw t1, 4(s6)
  lw t2, 8(s6)
  lw t4, 12(s6)
  lw t5, 16(s6)
  lw t6, 20(s6)
  lw s2, 24(s6)
  lw s3, 28(s6)
  csrr s5, mcycle
  sub s5, s5, s4
  sw s5, TIMING_SCRATCH(s1)

  sig t0
  sig t1
  sig t2
  sig t4
  sig t5
  sig t6
  sig s2
  sig s3

  // sdram store and load pairs
  csrr s4, mcycle
  sw a2, 32(s0)
  lw t0, 32(s0)
  sw a3, 36(s0)
  lw t1, 36(s0)
  sw a4, 40(s0)
  lw t2, 40(s0)
  sw a5, 44(s0)
  lw t4, 44(s0)
  csrr s5, mcycle
  sub s5, s5, s4
  sw s5, TIMING_MIXED(s1)

  sig t0
  sig t1
  sig t2
  sig t4
  check t4, 0xddeeff00

  // counts differ between runs and stay out of the signature
  li s4, 0
  li s5, 0
  li t0, 0
  li t6, 0
  ret

  .data
  .balign 4
scratch_words:
  .word 0xa0a1a2a3, 0xb0b1b2b3, 0xc0c1c2c3, 0xd0d1d2d3
  .word 0xe0e1e2e3, 0xf0f1f2f3, 0x01020304, 0x05060708
