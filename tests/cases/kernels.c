#include "test.h"

static uint32_t seed = 0x1234567u;

static uint32_t next_random(void) {
  seed = seed * 1664525u + 1013904223u;
  return seed;
}

static uint32_t crc32(const uint8_t *data, int length) {
  uint32_t crc = 0xffffffffu;
  for (int i = 0; i < length; i++) {
    crc ^= data[i];
    for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ (0xedb88320u & -(crc & 1));
  }
  return ~crc;
}

static void insertion_sort(int32_t *values, int count) {
  for (int i = 1; i < count; i++) {
    int32_t v = values[i];
    int j = i - 1;
    while (j >= 0 && values[j] > v) {
      values[j + 1] = values[j];
      j--;
    }
    values[j + 1] = v;
  }
}

static int32_t values[48];
static uint16_t halves[16];
static int8_t bytes[16];

int main(void) {
  volatile uint32_t *sig = (volatile uint32_t *)SIG_DATA;
  int n = 0;

  // sort
  for (int i = 0; i < 48; i++) values[i] = (int32_t)next_random() >> (i & 7);
  insertion_sort(values, 48);
  int ordered = 1;
  for (int i = 1; i < 48; i++) ordered &= values[i - 1] <= values[i];
  sig_check(ordered, 1);
  for (int i = 0; i < 48; i += 4) sig[n++] = values[i];

  // crc of a known string
  static const char text[] = "123456789";
  uint32_t crc = crc32((const uint8_t *)text, 9);
  sig[n++] = crc;
  sig_check(crc, 0xcbf43926u);

  // division and remainder of random operands
  for (int i = 0; i < 24; i++) {
    int32_t a = (int32_t)next_random();
    int32_t b = (int32_t)next_random() >> (i % 31);
    if (b == 0) b = 1;
    int32_t q = a / b, r = a % b;
    sig[n++] = (uint32_t)q;
    sig[n++] = (uint32_t)r;
    sig_check((uint32_t)(q * b + r), (uint32_t)a);
    uint32_t ua = (uint32_t)a, ub = (uint32_t)b;
    sig_check((ua / ub) * ub + ua % ub, ua);
    int64_t p = (int64_t)a * b;
    sig[n++] = (uint32_t)(p >> 32);
    uint64_t up = (uint64_t)ua * ub;
    sig[n++] = (uint32_t)(up >> 32);
  }

  // narrow types
  for (int i = 0; i < 16; i++) {
    halves[i] = (uint16_t)next_random();
    bytes[i] = (int8_t)next_random();
  }
  int32_t sum = 0;
  for (int i = 0; i < 16; i++) sum += halves[i] * bytes[i];
  sig[n++] = (uint32_t)sum;
  sig[n++] = n;
  return 0;
}
