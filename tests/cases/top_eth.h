#ifndef TOP_ETH_H
#define TOP_ETH_H

// the frame path is timed against the work per frame, so it is built for speed
#pragma GCC push_options
#pragma GCC optimize("O2")

// MAC registers, core 4 serves MAC 0 and core 5 MAC 1
#define MAC_BASE(hart)  (0x10060000u + 0x10000u * ((hart) - 4))
#define MAC_STATUS      0x04
#define MAC_RX_HEAD     0x08
#define MAC_RX_TAIL     0x0c
#define MAC_RX_RELEASE  0x10
#define MAC_TX_START    0x14
#define MAC_TX_LENGTH   0x18
#define MAC_TX_SEND     0x1c
#define MAC_TX_FRAMES   0x34
#define MAC_TX_ABORTED  0x38

#define MAC_RING        ((volatile uint32_t *)0x20000000u)
#define MAC_TX_BUFFER   ((volatile uint32_t *)0x20002000u)
#define RING_BYTES      0x2000u

// TX buffer: eight echo slots of 256 bytes, a flood frame of 64 bytes and a probe frame
#define ECHO_SLOT_WORDS 64u
#define ECHO_MAX        252u
#define FLOOD_WORD      0x200u
#define FLOOD_LENGTH    60u
#define PROBE_WORD      0x280u
#define PROBE_LENGTH    60u

// ETH_CONTROL, written by the host: [0] release frames, [1] echo each frame, [2] send flood
// frames whenever the queue has room, [3] send the probe as soon as TX leaves a reset, [4] stop
#define ETH_CONTROL     0xf00
#define ETH_RELEASE     1u
#define ETH_ECHO        2u
#define ETH_FLOOD       4u
#define ETH_PROBE       8u
#define ETH_STOP        16u

// results from ETH_RESULTS: frames handled, sends, busy cycles, runs of frames taken together,
// sum of frame numbers, xor of first words, probes sent, sdram loads while idle, flood frames
#define ETH_RESULTS     0xe00

#define CONFIG_ETH      (1u << 15)
#define HOST_ETH        (1u << 16)
#define STATUS_ETH      0x7e100000u
#define STATUS_ETH_DONE 0x7e110000u
#define ETH_SDRAM_BASE  0x00600000u

static uint32_t eth_template(uint32_t hart, uint32_t word) {
  return (word * 0x9e3779b1u) ^ (hart << 28) ^ 0x00c3a500u;
}

// TX completions so far, read only when the queue may be full
static inline uint32_t eth_completed(volatile uint32_t *mac) {
  return mac[MAC_TX_FRAMES / 4] + mac[MAC_TX_ABORTED / 4];
}

static inline uint32_t eth_cycles(void) {
  uint32_t value;
  __asm__ volatile("csrr %0, mcycle" : "=r"(value));
  return value;
}

typedef struct {
  uint32_t handled, sends, busy, batches, sum, mix, probes, loads, flood;
} eth_results_t;

// Counts that change rarely live in the results words, so that the frame path keeps its
// state in registers.
__attribute__((noinline)) static void eth_serve(uint32_t hart) {
  volatile uint32_t *mac = (volatile uint32_t *)MAC_BASE(hart);
  volatile eth_results_t *result = (volatile eth_results_t *)ETH_RESULTS;

  for (uint32_t word = 0; word < PROBE_WORD + 16; word++)
    MAC_TX_BUFFER[word] = eth_template(hart, word < FLOOD_WORD ? word % ECHO_SLOT_WORDS : word);
  MAC_TX_BUFFER[FLOOD_WORD] = 0x0000f0ffu | (hart << 16);
  MAC_TX_BUFFER[PROBE_WORD] = 0x0000fefeu | (hart << 16);
  result->probes = 0;
  result->loads = 0;

  uint32_t head = mac[MAC_RX_HEAD / 4];
  uint32_t tail = head;
  uint32_t done = eth_completed(mac);
  uint32_t sends = 0, handled = 0, busy = 0, batches = 0, sum = 0, mix = 0;
  uint32_t last_length = ~0u, last_start = ~0u, flood = 0;
  uint32_t control;

  while (!((control = REG32(ETH_CONTROL)) & ETH_STOP)) {
    // the probe goes out in the first cycles after a TX reset, nothing else is sent during it
    if ((control & ETH_PROBE) && (mac[MAC_STATUS / 4] & 0x10)) {
      while (mac[MAC_STATUS / 4] & 0x10) {
      }
      mac[MAC_TX_START / 4] = 4 * PROBE_WORD;
      mac[MAC_TX_LENGTH / 4] = PROBE_LENGTH;
      mac[MAC_TX_SEND / 4] = 1;
      last_start = 4 * PROBE_WORD;
      last_length = PROBE_LENGTH;
      sends++;
      result->probes++;
      done = eth_completed(mac);
    }

    // One prepared frame is sent again and again with a single write each. A register access
    // costs about seven cycles, and a 64-byte frame lasts 34.
    if (control & ETH_FLOOD) {
      if (last_start != 4 * FLOOD_WORD) mac[MAC_TX_START / 4] = 4 * FLOOD_WORD;
      if (last_length != FLOOD_LENGTH) mac[MAC_TX_LENGTH / 4] = FLOOD_LENGTH;
      last_start = 4 * FLOOD_WORD;
      last_length = FLOOD_LENGTH;
      if (sends - done >= 4) done = eth_completed(mac);
      while (sends - done < 4) {
        mac[MAC_TX_SEND / 4] = 1;
        sends++;
        flood++;
      }
    }

    if (head == tail) {
      tail = mac[MAC_RX_TAIL / 4];
      if (head == tail) {
        // an sdram load now and then, so this core's monitor sees traffic too
        uint32_t idle = result->loads + 1;
        if ((eth_cycles() & 0x3f0) == 0) {
          (void)SD32(ETH_SDRAM_BASE + 0x10000 * (hart - 4) + ((idle << 5) & 0xffe0));
          result->loads = idle;
        }
        continue;
      }
    }
    if (!(control & ETH_RELEASE)) continue;

    // Frames behind one another are taken without going back to the control word. Flood
    // frames need the queue refilled after each one, and a TX reset must be seen while it lasts.
    uint32_t start = eth_cycles();
    batches++;
    do {
      // length, first word and the word holding the frame number, then release
      uint32_t length = MAC_RING[head >> 2] & 0x7ff;
      uint32_t first = MAC_RING[((head + 4) & (RING_BYTES - 1)) >> 2];
      uint32_t number = MAC_RING[((head + 16) & (RING_BYTES - 1)) >> 2];
      mac[MAC_RX_RELEASE / 4] = 1;
      head = (head + 4 + ((length + 3) & ~3u)) & (RING_BYTES - 1);
      handled++;
      sum += number;
      mix ^= first;

      // echo: two words changed in the next slot, which has left the queue
      if (control & ETH_ECHO) {
        while (sends - done >= 4) done = eth_completed(mac);
        uint32_t slot = (sends & 7) * ECHO_SLOT_WORDS;
        uint32_t out = length - 4 > ECHO_MAX ? ECHO_MAX : length - 4;
        MAC_TX_BUFFER[slot] = number;
        MAC_TX_BUFFER[slot + 1] = ~first;
        mac[MAC_TX_START / 4] = 4 * slot;
        if (out != last_length) mac[MAC_TX_LENGTH / 4] = out;
        last_start = 4 * slot;
        last_length = out;
        mac[MAC_TX_SEND / 4] = 1;
        sends++;
      }
    } while (head != tail && !(control & (ETH_FLOOD | ETH_PROBE)));
    busy += eth_cycles() - start;
  }

  result->handled = handled;
  result->sends = sends;
  result->busy = busy;
  result->batches = batches;
  result->sum = sum;
  result->mix = mix;
  result->flood = flood;
}

static void ethernet(uint32_t hart) {
  if (!(MAILBOX(6) & HOST_ETH)) return;
  MAILBOX(hart) = STATUS_ETH | hart;
  if (hart >= 4) {
    eth_serve(hart);
  } else {
    while (MAILBOX(6) & HOST_ETH) stream(hart, 2, 1);
  }
  fence();
  MAILBOX(hart) = STATUS_ETH_DONE | hart;
  host_hold(HOST_ETH);
}

#pragma GCC pop_options

#endif
