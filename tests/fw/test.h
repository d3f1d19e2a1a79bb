#ifndef TEST_H
#define TEST_H

#define SCRATCH_TOP     0x4000
#define DONE_ADDR       0x10000018
#define DONE_VALUE      0x600d

#define TIMER_BASE      0x10010000
#define TIMER_MTIMECMP  0x08
#define TIMER_MSIP      0x40
#define SEMAPHORE_BASE  0x10020000
#define MAILBOX_BASE    0x10020100
#define DIO_BASE        0x10050000
#define SDRAM_BASE      0x40000000

// trap handler scratch words, reachable from x0
#define TRAP_SAVE       0x040
#define TRAP_RESUME     0x060

// signature window 0x080..0xfff, compared word for word
#define SIG_REGS        0x080
#define SIG_FAILS       0x100
#define SIG_TRAPS       0x104
#define SIG_IRQS        0x108
#define SIG_TRAP_LOG    0x110
#define SIG_TRAP_MAX    42
#define SIG_DATA        0x400
#define SIG_END         0x1000

#ifdef __ASSEMBLER__

// store a result word at the signature cursor (s11)
.macro sig reg
  sw \reg, 0(s11)
  addi s11, s11, 4
.endm

// count a self-check failure unless reg equals value; uses t6
.macro check reg, value
  li t6, \value
  beq \reg, t6, 1f
  lw t6, SIG_FAILS(x0)
  addi t6, t6, 1
  sw t6, SIG_FAILS(x0)
1:
.endm

// next trap returns to label instead of the faulting instruction + 4
.macro resume_at label
  la t6, \label
  sw t6, TRAP_RESUME(x0)
.endm

#else

#include <stdint.h>

#define REG32(a) (*(volatile uint32_t *)(uintptr_t)(a))

static inline void sig_check(uint32_t value, uint32_t expected) {
  if (value != expected) REG32(SIG_FAILS) += 1;
}

#endif

#endif
