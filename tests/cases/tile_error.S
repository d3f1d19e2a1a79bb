#include "test.h"

#define OLD_VALUE     0x13572468
#define ERROR_WORD    0x5a5a0f0f
#define NEXT_WORD     0x600dcafe
#define FAULTS_SEEN   24
#define ERROR_ADDRESS 28

// s2 keeps its old value after an error answer, else holds the loaded one
.macro expect_load value
  li t0, \value
  beqz s6, 3f
  mv t0, s4
3:
  sub t0, s2, t0
  check t0, 0
.endm

  .text
  .globl main
main:
  li s0, SDRAM_BASE + 0x3000
  li s1, MAILBOX_BASE
  li s4, OLD_VALUE
  li s5, 0
  li s7, 0

  // The testbench leaves in mailbox 7 the address that its port answers with an error,
  // or zero when it answers every load normally, as the instruction-set model does.
  lw s6, ERROR_ADDRESS(s1)
  beqz s6, 1f
  addi t0, s0, 8
  sub t0, s6, t0
  check t0, 0
1:
  li t0, ERROR_WORD
  sw t0, 8(s0)
  li t0, NEXT_WORD
  sw t0, 12(s0)

  la t0, load_fault
  csrw mtvec, t0

  // word, halfword and byte of the error word
  mv s2, s4
  addi s3, s0, 8
  la s8, word_load
word_load:
  lw s2, 8(s0)
  expect_load ERROR_WORD

  mv s2, s4
  addi s3, s0, 10
  la s8, half_load
half_load:
  lhu s2, 10(s0)
  expect_load 0x5a5a

  mv s2, s4
  addi s3, s0, 9
  la s8, byte_load
byte_load:
  lb s2, 9(s0)
  expect_load 0x0f

  // the next word is answered normally
  lw s9, 12(s0)
  sig s9
  check s9, NEXT_WORD

  la t0, trap_entry
  csrw mtvec, t0

  // three faults with the error answer, none without
  sw s5, FAULTS_SEEN(s1)
  li t0, 0
  beqz s6, 2f
  li t0, 3
2:
  sub t0, s5, t0
  check t0, 0
  check s7, 0

  // registers that differ between the two modes
  li s2, 0
  li s5, 0
  li s6, 0
  li t0, 0
  li t5, 0
  li t6, 0
  ret

// a load access fault at the expected pc and address with s2 unchanged counts in s5,
// any other trap in s7
  .balign 4
load_fault:
  csrr t5, mcause
  li t6, 5
  bne t5, t6, 4f
  csrr t5, mtval
  bne t5, s3, 4f
  csrr t5, mepc
  bne t5, s8, 4f
  bne s2, s4, 4f
  addi s5, s5, 1
  j 5f
4:
  addi s7, s7, 1
5:
  csrr t5, mepc
  addi t5, t5, 4
  csrw mepc, t5
  mret
