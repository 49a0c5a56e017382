// butterflies through the processing element alone, then whole transforms on memory images
#include "Vultx_engine_tb.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <string>
#include <vector>

static Vultx_engine_tb* top;
static uint32_t spread[4][256][4];
static uint32_t ifft[8][256][4];
static uint32_t spread_out[4][4];
static uint32_t ifft_out[8][4];
static uint32_t twiddle[1024];
static uint32_t twiddle_out;
static long cycle;

static uint32_t hex(std::istream& in) {
  std::string word;
  in >> word;
  return std::stoul(word, nullptr, 16);
}

static uint32_t pack(int re, int im) {
  return ((uint32_t)(im & 0xffff) << 16) | (uint32_t)(re & 0xffff);
}

// the macros read in the cycle after the access
static void step() {
  uint32_t spread_next[4][4];
  uint32_t ifft_next[8][4];
  memcpy(spread_next, spread_out, sizeof(spread_out));
  memcpy(ifft_next, ifft_out, sizeof(ifft_out));
  for (int bank = 0; bank < 4; bank++) {
    if ((top->eng_sp_ce >> bank) & 1) {
      int address = (top->eng_sp_addr >> (8 * bank)) & 0xff;
      for (int lane = 0; lane < 4; lane++) {
        if ((top->eng_sp_we >> bank) & 1) {
          spread[bank][address][lane] = top->eng_sp_wdata[4 * bank + lane];
        } else {
          spread_next[bank][lane] = spread[bank][address][lane];
        }
      }
    }
    if ((top->eng_if_ce >> bank) & 1) {
      int macro = bank + 4 * top->eng_if_set;
      int address = (top->eng_if_addr >> (8 * bank)) & 0xff;
      for (int lane = 0; lane < 4; lane++) {
        if ((top->eng_if_we >> bank) & 1) {
          ifft[macro][address][lane] = top->eng_sp_wdata[4 * bank + lane];
        } else {
          ifft_next[macro][lane] = ifft[macro][address][lane];
        }
      }
    }
  }
  uint32_t twiddle_next = top->eng_tw_req ? twiddle[top->eng_tw_index] : twiddle_out;
  top->clk = 1;
  top->eval();
  memcpy(spread_out, spread_next, sizeof(spread_out));
  memcpy(ifft_out, ifft_next, sizeof(ifft_out));
  twiddle_out = twiddle_next;
  for (int bank = 0; bank < 4; bank++) {
    for (int lane = 0; lane < 4; lane++) {
      top->sp_rdata[4 * bank + lane] = spread_out[bank][lane];
    }
  }
  for (int macro = 0; macro < 8; macro++) {
    for (int lane = 0; lane < 4; lane++) {
      top->if_rdata[4 * macro + lane] = ifft_out[macro][lane];
    }
  }
  top->tw_data = twiddle_out;
  top->eval();
  top->clk = 0;
  top->eval();
  cycle++;
}

static int butterflies(const char* path) {
  std::ifstream in(path);
  int count;
  in >> count;
  int failed = 0;
  top->direct = 1;
  for (int number = 0; number < count; number++) {
    int radix, lane_stage, dit, inverse, rotation;
    in >> radix >> lane_stage >> dit >> inverse >> rotation;
    long tw[4][5];
    for (int t = 1; t < radix; t++) {
      for (int field = 0; field < 5; field++) {
        in >> tw[t - 1][field];
      }
    }
    int lanes = lane_stage ? 1 : 4;
    std::vector<int> values(lanes * radix * 2);
    std::vector<int> results(lanes * radix * 2);
    for (auto& value : values) in >> value;
    for (auto& value : results) in >> value;
    top->direct_radix = radix;
    top->direct_lane_stage = lane_stage;
    top->direct_dit = dit;
    top->direct_inverse = inverse;
    top->direct_write_extra = 0;
    uint32_t extra[4] = {0, 0, 0, 0};
    for (int bank = 0; bank < 4; bank++) {
      for (int lane = 0; lane < 4; lane++) {
        spread_out[bank][lane] = 0xdeadbeef;
      }
    }
    for (int lane = 0; lane < lanes; lane++) {
      for (int digit = 0; digit < radix; digit++) {
        int at = 2 * (lane * radix + digit);
        uint32_t sample = pack(values[at], values[at + 1]);
        if (lane_stage) {
          spread_out[rotation][digit] = sample;
        } else if (digit < 4) {
          spread_out[(rotation + digit) & 3][lane] = sample;
        } else {
          extra[lane] = sample;
        }
      }
    }
    for (int bank = 0; bank < 4; bank++) {
      for (int lane = 0; lane < 4; lane++) {
        top->sp_rdata[4 * bank + lane] = spread_out[bank][lane];
      }
    }
    top->direct_capture = 1;
    top->direct_rotation = rotation;
    top->eval();
    top->clk = 1; top->eval(); top->clk = 0; top->eval();
    top->direct_capture = 0;
    for (int lane = 0; lane < 4; lane++) {
      top->sp_rdata[4 * rotation + lane] = extra[lane];
    }
    top->direct_capture_extra = 1;
    top->eval();
    top->clk = 1; top->eval(); top->clk = 0; top->eval();
    top->direct_capture_extra = 0;
    for (int t = 1; t < radix; t++) {
      top->direct_tw_valid = 1;
      top->tw_data = (uint32_t)tw[t - 1][0];
      top->direct_tw_slot = t - 1;
      top->direct_tw_kind = tw[t - 1][1];
      top->direct_tw_swap = tw[t - 1][2];
      top->direct_tw_cos_neg = tw[t - 1][3];
      top->direct_tw_sin_neg = tw[t - 1][4];
      top->eval();
      top->clk = 1; top->eval(); top->clk = 0; top->eval();
    }
    top->direct_tw_valid = 0;
    for (int wait = 0; wait < 2; wait++) {
      top->eval();
      top->clk = 1; top->eval(); top->clk = 0; top->eval();
    }
    top->direct_tw_load = 1;
    top->eval();
    top->clk = 1; top->eval(); top->clk = 0; top->eval();
    top->direct_tw_load = 0;
    for (int lane = 0; lane < lanes; lane++) {
      top->direct_gather = 1;
      top->direct_lane = lane;
      top->eval();
      top->clk = 1; top->eval(); top->clk = 0; top->eval();
      top->direct_gather = 0;
      top->eval();
      top->clk = 1; top->eval(); top->clk = 0; top->eval();
    }
    for (int wait = 0; wait < 30; wait++) {
      top->clk = 1; top->eval(); top->clk = 0; top->eval();
    }
    for (int lane = 0; lane < lanes; lane++) {
      for (int digit = 0; digit < radix; digit++) {
        int at = 2 * (lane * radix + digit);
        uint32_t got;
        if (lane_stage) {
          got = top->eng_sp_wdata[4 * rotation + digit];
        } else if (digit < 4) {
          got = top->eng_sp_wdata[4 * ((rotation + digit) & 3) + lane];
        } else {
          top->direct_write_extra = 1 << rotation;
          top->eval();
          got = top->eng_sp_wdata[4 * rotation + lane];
          top->direct_write_extra = 0;
          top->eval();
        }
        uint32_t want = pack(results[at], results[at + 1]);
        if (got != want) {
          if (failed < 5) {
            printf("butterfly %d radix %d dit %d inverse %d lane %d digit %d: %08x, model %08x\n",
                   number, radix, dit, inverse, lane, digit, got, want);
          }
          failed++;
        }
      }
    }
  }
  top->direct = 0;
  printf("butterflies: %d cases, %d mismatches\n", count, failed);
  return failed;
}

static int transforms(const char* path) {
  std::ifstream in(path);
  int count;
  in >> count;
  int failed = 0;
  for (int number = 0; number < count; number++) {
    int is_ifft, n_rb, dit, set, model_cycles;
    in >> is_ifft >> n_rb >> dit >> set >> model_cycles;
    std::vector<uint32_t> before(4096);
    std::vector<uint32_t> after(4096);
    for (auto& word : before) word = hex(in);
    for (auto& word : after) word = hex(in);
    for (int bank = 0; bank < 4; bank++) {
      for (int address = 0; address < 256; address++) {
        for (int lane = 0; lane < 4; lane++) {
          uint32_t word = before[(256 * bank + address) * 4 + lane];
          spread[bank][address][lane] = is_ifft ? 0x3c3c3c3c : word;
          ifft[bank + 4 * set][address][lane] = is_ifft ? word : 0x5a5a5a5a;
          ifft[bank + 4 * (1 - set)][address][lane] = 0x5a5a5a5a;
        }
      }
    }
    top->start = 1;
    top->start_ifft = is_ifft;
    top->start_set = set;
    top->start_dit = dit;
    top->start_rb = n_rb;
    step();
    top->start = 0;
    long begin = cycle - 1;
    long cycles = -1;
    for (int wait = 0; wait < 40000 && cycles < 0; wait++) {
      step();
      if (top->done) {
        cycles = cycle - begin;
      }
    }
    for (int wait = 0; wait < 40; wait++) {
      step();
    }
    int wrong = 0;
    int stray = 0;
    for (int bank = 0; bank < 4; bank++) {
      for (int address = 0; address < 256; address++) {
        for (int lane = 0; lane < 4; lane++) {
          uint32_t got = is_ifft ? ifft[bank + 4 * set][address][lane] : spread[bank][address][lane];
          if (got != after[(256 * bank + address) * 4 + lane]) {
            wrong++;
          }
          uint32_t other = is_ifft ? ifft[bank + 4 * (1 - set)][address][lane] : ifft[bank][address][lane];
          if (other != 0x5a5a5a5a) {
            stray++;
          }
        }
      }
    }
    bool bad = wrong || stray || cycles < 0;
    printf("%s %s %4d points %s set %d: %5ld cycles (model %5d)%s%s\n", bad ? "FAIL" : "ok  ",
           is_ifft ? "IFFT" : "DFT ", is_ifft ? 4096 : 12 * n_rb, dit ? "DIT" : "DIF", set, cycles, model_cycles,
           wrong ? ", wrong samples" : "", stray ? ", writes outside its buffer" : "");
    failed += bad;
  }
  return failed;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    printf("usage: %s case-directory\n", argv[0]);
    return 2;
  }
  std::string dir = argv[1];
  top = new Vultx_engine_tb;
  std::ifstream table(dir + "/twiddles.txt");
  for (auto& word : twiddle) word = hex(table);
  top->clk = 0;
  top->rst_n = 0;
  for (int wait = 0; wait < 5; wait++) step();
  top->rst_n = 1;
  int failed = butterflies((dir + "/butterflies.txt").c_str());
  failed += transforms((dir + "/transforms.txt").c_str());
  printf("%s\n", failed ? "FAIL" : "PASS");
  delete top;
  return failed ? 1 : 0;
}
