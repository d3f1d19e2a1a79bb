#ifndef TOP_COMMON_H
#define TOP_COMMON_H

// absolute scratchpad and register addresses look like null pointers to the compiler,
// and code size sets the loading time over qspi
#pragma GCC diagnostic ignored "-Warray-bounds"
#pragma GCC diagnostic ignored "-Wstringop-overflow"
#pragma GCC optimize("Os")

#include "test.h"

// scratchpad words below the signature window, written by the host, the cause of the
// last DIO interrupt and the semaphores that a sweep took
#define DIO_CAUSE       0x054
#define SEMAPHORE_SEEN  0x058
#define RESET_MODE      0x064
#define RESET_SEQUENCE  0x068
#define RESET_ERRORS    0x06c
#define CONFIG_ADDR     0x070
#define PROBE_ADDR      0x074
#define TAIL_CYCLES     0x078
#define TAIL_WORDS      0x07c

// CONFIG: [5:0] cores taking part, [6] trap, interrupt, ECC and write buffer checks,
// [7] domain resets, DIO and late semaphore READs after the run, [13:8] measured passes,
// [14] with [23] the one-bank phases alone, [15] ethernet phase, [22:16] passes under resets,
// [23] one-bank phases after the others, [24] worst-case traffic only, [31:25] passes of each
// early worst-case phase; zero runs alone with the default passes
#define CONFIG_CHECKS    (1u << 6)
#define CONFIG_ONE_BANK_ONLY (1u << 14)
#define CONFIG_ONE_BANK  (1u << 23)
#define CONFIG_TAIL_ONLY (1u << 24)
#define CONFIG_EARLY(config) ((config) >> 25)

// mailbox words: 0 to 5 core status, 6 host command
#define MAILBOX(n)      REG32(MAILBOX_BASE + 4 * (n))
#define HOST_PAUSE           1u
#define HOST_HOLD_EARLY      2u
#define HOST_HOLD_AFTER      4u
#define HOST_HOLD_CHECKS     8u
#define HOST_ECC_SINGLE      16u
#define HOST_ECC_DOUBLE      32u
#define HOST_HOLD_CHECKS_END 64u
#define STATUS_PAUSED        0xa5e00000u
#define STATUS_EARLY         0x7a100000u
#define STATUS_EARLY_DONE    0x7a130000u
#define STATUS_TAIL          0x7a110000u
#define STATUS_UNDER         0x7a120000u
#define STATUS_DONE          0xd0e00000u
#define STATUS_CHECKS        0x7c100000u
#define STATUS_BUFFERED      0x7c110000u
#define STATUS_ECC_SINGLE    0x7c120000u
#define STATUS_ECC_DOUBLE    0x7c130000u
#define STATUS_CHECKS_DONE   0x7c140000u
#define STATUS_TRAFFIC       0x7d100000u
#define STATUS_FENCED        0x7d110000u
#define STATUS_DIO           0x7d120000u
#define STATUS_LATE_READ     0x7d130000u
#define STATUS_SWEPT         0x7d140000u

// RESET_MODE after the run: traffic, a fence and then no access, DIO interrupts, loads
// from the scratchpad of core 5 held in reset, or one pass over the semaphores
#define MODE_TRAFFIC    1u
#define MODE_FENCE      2u
#define MODE_DIO        3u
#define MODE_LATE_READ  4u
#define MODE_SEMAPHORES 5u
#define SEMAPHORE_COUNT 16u

// DIO line 8 + c interrupts core c
#define DIO_EDGE        0x40
#define DIO_FIRST_LINE  8

#define SEMAPHORE(n)    REG32(SEMAPHORE_BASE + 4 * (n))

// sdram layout, byte offsets
#define PRIVATE_BASE    0x00100000u
#define EVICT_BASE      0x00200000u
#define SHARED_BASE     0x00300000u
#define COUNTER_ADDR    0x00310000u
#define BARRIER_ADDR    0x00310100u
#define MESSAGE_BASE    0x00320000u
#define FLAG_BASE       0x00330000u
#define PARTIAL_BASE    0x00400000u
#define WORST_BASE      0x01000000u
#define OWN_SETS_BASE   0x01400000u
#define PROBE_BASE      0x01800000u
#define ONE_BANK_BASE   0x01c00000u
#define MISALIGNED_BASE 0x00500000u
#define BUFFERED_BASE   0x00510000u
#define ECC_SINGLE_LINE 0x00522a80u
#define ECC_DOUBLE_LINE 0x00522b00u
#define RESET_STORES    0x00530000u
#define RESET_LOADS     0x02000000u

// Rewrite of an uncorrectable dword, run by core 0 after the ECC checks. The host arms a
// double-bit error in bank 1 for the word line and in bank 2 for the byte line, and the core
// stores every byte of each damaged dword again. Results from REWRITE_RESULTS: the first trap
// record of the faulting loads, their count on each line, then one block per later step.
#define REWRITE_WORD_LINE      0x00522c20u
#define REWRITE_BYTE_LINE      0x00522c40u
#define REWRITE_BYTE           0xb0u
#define REWRITE_RESULTS        0x380
#define REWRITE_FIRST_TRAP     0
#define REWRITE_FAULTS         1
#define REWRITE_AFTER_STORES   3
#define REWRITE_LATER          14
#define HOST_REWRITE_ARM       (1u << 20)
#define HOST_REWRITE_STORE     (1u << 21)
#define STATUS_REWRITE_FAULTED 0x7c200000u
#define STATUS_REWRITE_DONE    0x7c210000u

// core addresses that fault: unmapped, the MAC window of cores 0 to 3, no sysctl register
#define UNMAPPED_ADDR   0x30000000u
#define MAC_WINDOW      0x20000000u
#define REGBUS_UNKNOWN  0x1000001cu
#define WAY_STRIDE      0x8000u

#define TEXT(x) VALUE_TEXT(x)
#define VALUE_TEXT(x) #x

#define SD32(off) (*(volatile uint32_t *)(uintptr_t)(SDRAM_BASE + (off)))
#define SD16(off) (*(volatile uint16_t *)(uintptr_t)(SDRAM_BASE + (off)))
#define SD8(off)  (*(volatile uint8_t *)(uintptr_t)(SDRAM_BASE + (off)))

#define SIG_CHECKS      0x310
#define SIG_RECORDS     0xc00
#define SIG_RECORD_MAX  32

static inline void fence(void) { __asm__ volatile("fence" ::: "memory"); }

static inline uint32_t hart_id(void) {
  uint32_t value;
  __asm__ volatile("csrr %0, mhartid" : "=r"(value));
  return value;
}

#define CSR_READ(name) ({ uint32_t value_; __asm__ volatile("csrr %0, " #name : "=r"(value_)); value_; })
#define CSR_WRITE(name, value) __asm__ volatile("csrw " #name ", %0" :: "r"(value))
#define CSR_SET(name, value) __asm__ volatile("csrs " #name ", %0" :: "r"(value))
#define CSR_CLEAR(name, value) __asm__ volatile("csrc " #name ", %0" :: "r"(value))

static inline void wfi(void) { __asm__ volatile("wfi" ::: "memory"); }

static inline uint32_t cycles(void) {
  uint32_t value;
  __asm__ volatile("csrr %0, mcycle" : "=r"(value));
  return value;
}

// signature cursor and sdram records (address, value) for the memory image check
typedef struct {
  volatile uint32_t *data;
  volatile uint32_t *record;
  uint32_t records;
} signature_t;

static inline void sig_put(signature_t *s, uint32_t value) { *s->data++ = value; }

static inline void sig_record(signature_t *s, uint32_t offset) {
  if (s->records >= SIG_RECORD_MAX) return;
  s->record[0] = offset;
  s->record[1] = SD32(offset);
  s->record += 2;
  s->records++;
}

// every register cleared, so the dump of test_done is the same on every run
__asm__(".globl top_finish\n"
        "top_finish:\n"
        "  li x1, 0\n  li x2, 0\n  li x3, 0\n  li x4, 0\n  li x5, 0\n  li x6, 0\n"
        "  li x7, 0\n  li x8, 0\n  li x9, 0\n  li x10, 0\n  li x11, 0\n  li x12, 0\n"
        "  li x13, 0\n  li x14, 0\n  li x15, 0\n  li x16, 0\n  li x17, 0\n  li x18, 0\n"
        "  li x19, 0\n  li x20, 0\n  li x21, 0\n  li x22, 0\n  li x23, 0\n  li x24, 0\n"
        "  li x25, 0\n  li x26, 0\n  li x27, 0\n  li x28, 0\n  li x29, 0\n  li x30, 0\n"
        "  li x31, 0\n  j test_done\n");

void top_finish(void) __attribute__((noreturn));

#endif
