#include "Vengine_core.h"
#include "Vengine_core___024root.h"
#include "bits.hpp"
#include "dba_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 4;
constexpr int kDispatchWidth = 67;
constexpr int kRecordWidth = 44;

void set_field(uint32_t *words, int low, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
        uint32_t &word = words[(low + i) / 32];
        uint32_t mask = 1u << ((low + i) % 32);
        word = ((value >> i) & 1) ? (word | mask) : (word & ~mask);
    }
}

uint64_t get_field(const uint32_t *words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) value |= uint64_t((words[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
    return value;
}

uint64_t get_field(uint64_t value, int low, int width) {
    return (value >> low) & ((width == 64) ? ~0ull : ((1ull << width) - 1));
}

struct Record {
    uint16_t slot, alloc_id, size;
    uint8_t burst_profile;
    bool report_request, poll, first_of_onu;
};

struct Job {
    int port = -1;
    dba::Mode mode = dba::Mode::dynamic;
    dba::MapResult expected;
    dba::PortConfig config;
    std::array<dba::Context, 512> before{};
    std::array<dba::Report, 512> reports{};
    uint16_t start = 0;
    std::vector<Record> records;
    bool done = false;
    uint64_t done_cycle = 0;
    uint16_t rotating_start = 0, end = 0, idle = 0;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed) {
        core_.clk = 0;
        core_.rst = 1;
        core_.clocked_rst = 1;
        tick();
        tick();
        core_.rst = 0;
        core_.clocked_rst = 0;
        tick();
    }

    int errors = 0;
    uint64_t cycle = 0;
    uint64_t stalls[kLanes] = {};
    uint64_t corrected_events = 0, uncorrectable_events = 0;

    void fail(const std::string &what) {
        std::printf("FAIL cycle %llu: %s\n", static_cast<unsigned long long>(cycle), what.c_str());
        ++errors;
    }

    // one cycle; every cycle runs the bank checks, and lane records and done pulses are
    // collected into the jobs when given
    void tick(std::array<Job, kLanes> *jobs = nullptr) {
        core_.clk = 0;
        core_.eval();
        check_banks();
        if (jobs) collect(*jobs);
        core_.eval();
        core_.clk = 1;
        core_.eval();
        core_.dispatch_valid = 0;
        ++cycle;
    }

    // the host drops a request for one cycle after it has seen it accepted
    void host_write(bool sla, int context, uint64_t data, std::array<Job, kLanes> *jobs = nullptr) {
        core_.host_write_valid = 1;
        core_.host_write_sla = sla;
        core_.host_write_index = context;
        core_.host_write_data = data;
        int waited = 0;
        while (true) {
            core_.clk = 0;
            core_.eval();
            bool accepted = core_.host_write_accepted;
            tick(jobs);
            if (accepted) break;
            if (++waited > 16) {
                fail("host write not accepted within 16 cycles");
                break;
            }
        }
        core_.host_write_valid = 0;
        tick(jobs);
    }

    // returns data and the cycles from request to response
    uint64_t host_read(int table, int context, bool half, bool &uncorrectable, int &latency,
                       std::array<Job, kLanes> *jobs = nullptr) {
        core_.host_read_valid = 1;
        core_.host_read_table = table;
        core_.host_read_index = context;
        core_.host_read_half = half;
        latency = 0;
        bool accepted = false;
        uint64_t data = 0;
        while (true) {
            core_.clk = 0;
            core_.eval();
            if (core_.host_response_valid) {
                data = core_.host_response_data;
                uncorrectable = core_.host_response_uncorrectable;
                tick(jobs);
                break;
            }
            if (core_.host_read_accepted) accepted = true;
            if (!accepted && latency >= 18) fail("host read not accepted within 16 cycles of reaching the bank");
            tick(jobs);
            if (accepted) core_.host_read_valid = 0;
            if (++latency > 64) {
                fail("host read without response");
                break;
            }
        }
        core_.host_read_valid = 0;
        return data;
    }

    // a host read of the ID or context word of a row and a host write of its ID word, the write
    // requested offset cycles after the read, with a single flip planted in the stored ID word
    // first; the host's word must win over the correction that the read starts
    void race(int context, int bit, uint64_t word, int offset, int table) {
        flip_id(context, bit);
        int read_at = std::max(0, -offset), write_at = std::max(0, offset);
        bool read_accepted = false, write_accepted = false, read_done = false, write_done = false;
        for (int step = 0; step < 64 && !(read_done && write_done); ++step) {
            if (step == read_at) {
                core_.host_read_valid = 1;
                core_.host_read_table = table;
                core_.host_read_index = context;
                core_.host_read_half = 0;
            }
            if (step == write_at) {
                core_.host_write_valid = 1;
                core_.host_write_sla = 0;
                core_.host_write_index = context;
                core_.host_write_data = word;
            }
            core_.clk = 0;
            core_.eval();
            bool read_seen = core_.host_read_accepted, write_seen = core_.host_write_accepted;
            if (core_.host_response_valid) read_done = true;
            tick();
            if (read_seen) read_accepted = true;
            if (write_seen) write_accepted = true;
            if (read_accepted) core_.host_read_valid = 0;
            if (write_accepted) {
                core_.host_write_valid = 0;
                write_done = true;
            }
        }
        if (!read_done || !write_done) fail("race of a host read and write did not complete");
        for (int i = 0; i < 8; ++i) tick();
    }

    // --- bank checks, from the registers of each bank in the cycle of the EBR access

    int host_holds = 0;
    uint64_t double_grants_checked = 0;

#define DBA_BANK(b, name) root->engine_core__DOT__u_banks__DOT__g_bank__BRA__##b##__KET____DOT__##name
#define DBA_BANK_SIGNALS(b)                                                                              \
    case b:                                                                                              \
        return {static_cast<bool>(DBA_BANK(b, read_valid_1)), static_cast<bool>(DBA_BANK(b, read_host_1)), \
                static_cast<int>(DBA_BANK(b, read_lane_1)), static_cast<int>(DBA_BANK(b, read_row_1)),     \
                static_cast<int>(DBA_BANK(b, table_1)), static_cast<int>(DBA_BANK(b, link_1)),             \
                static_cast<int>(DBA_BANK(b, report_address_1)),                                          \
                static_cast<bool>(DBA_BANK(b, context_valid_3)), static_cast<int>(DBA_BANK(b, context_row_3)), \
                static_cast<bool>(DBA_BANK(b, host_valid_3)), static_cast<bool>(DBA_BANK(b, host_sla_3)),  \
                static_cast<int>(DBA_BANK(b, host_row_3)), static_cast<bool>(DBA_BANK(b, fix_lands_id)),    \
                static_cast<bool>(DBA_BANK(b, fix_lands_sla)), static_cast<int>(DBA_BANK(b, correction_row)), \
                static_cast<int>(DBA_BANK(b, ingest_write_3)), static_cast<bool>(DBA_BANK(b, host_hold)),  \
                static_cast<bool>(DBA_BANK(b, host_read_here)), static_cast<bool>(DBA_BANK(b, host_read_served)), \
                static_cast<bool>(DBA_BANK(b, host_grant_a))};

    struct BankState {
        bool read_valid, read_host;
        int read_lane, read_row, table, link, report_address;
        bool context_write;
        int context_row;
        bool host_write, host_sla;
        int host_row;
        bool fix_id, fix_sla;
        int fix_row, ingest_write;
        bool hold, host_here, host_served, host_grant;
    };

    BankState bank_state(int bank) {
        auto *root = core_.rootp;
        switch (bank) {
            DBA_BANK_SIGNALS(0)
            DBA_BANK_SIGNALS(1)
            DBA_BANK_SIGNALS(2)
            DBA_BANK_SIGNALS(3)
            DBA_BANK_SIGNALS(4)
            DBA_BANK_SIGNALS(5)
            DBA_BANK_SIGNALS(6)
            default:
            DBA_BANK_SIGNALS(7)
        }
    }

    // the address each lane's read was registered with in the cycle before, or -1
    std::array<int, kLanes> selected_ = {-1, -1, -1, -1};

    void check_banks() {
        std::array<int, kLanes> selected = {-1, -1, -1, -1};
        uint32_t ingest_address = static_cast<uint32_t>(core_.rootp->engine_core__DOT__u_banks__DOT__ingest_address_3);
        for (int b = 0; b < 8; ++b) {
            BankState bank = bank_state(b);
            if (bank.host_here && !bank.host_served && !bank.host_grant && bank.hold) ++host_holds;
            if (!bank.read_valid) continue;

            // a DP16KD gives no defined data to a read that meets a write of its address
            bool id = bank.host_write && !bank.host_sla && bank.host_row == bank.read_row;
            bool sla = bank.host_write && bank.host_sla && bank.host_row == bank.read_row;
            id = id || (bank.fix_id && bank.fix_row == bank.read_row);
            sla = sla || (bank.fix_sla && bank.fix_row == bank.read_row);
            bool context = bank.context_write && bank.context_row == bank.read_row;
            bool report = ((bank.ingest_write >> bank.link) & 1) &&
                          static_cast<int>((ingest_address >> (9 * bank.link)) & 0x1FF) == bank.report_address;
            if (bank.read_host) {
                bool meets = bank.table == 0 ? id : bank.table == 1 ? sla : bank.table == 2 ? context : report;
                if (meets) fail("host read meets a write of its word in bank " + std::to_string(b));
                if ((id || sla) && (bank.fix_id || bank.fix_sla)) fail("correction meets a host read of its row");
            } else {
                if (id || sla || context || report) fail("lane read meets a write of its row in bank " + std::to_string(b));
                for (int l = 0; l < kLanes; ++l)
                    if ((bank.read_lane >> l) & 1) selected[l] = b * 1024 + bank.read_row;
            }
        }
        // a request granted twice is registered twice in a row, because the lane drops it
        // only after the first grant
        for (int l = 0; l < kLanes; ++l) {
            if (selected[l] >= 0 && selected_[l] >= 0) {
                ++double_grants_checked;
                if (selected[l] == selected_[l]) fail("read request of lane " + std::to_string(l) + " granted twice");
            }
        }
        selected_ = selected;
    }

    void flip_id(int context, int bit) {
        auto &memory = id_memory(context % 8);
        memory[context / 8] ^= 1ull << bit;
    }

    uint64_t stored_id(int context) { return id_memory(context % 8)[context / 8]; }

    // ingest writes one report row per cycle on one link
    void report_write(int port, int slot, bool half, uint32_t row) {
        int link = port / 4, q = port % 4;
        core_.report_write_enable = 1u << (link * 8 + slot % 8);
        core_.report_write_address = static_cast<uint32_t>((half * 256 + q * 64 + slot / 8) << (link * 9));
        core_.report_write_data[0] = core_.report_write_data[1] = core_.report_write_data[2] = 0;
        set_field(core_.report_write_data.data(), link * 29, 29, row);
        tick();
        core_.report_write_enable = 0;
    }

    void dispatch(int lane, int port, dba::Mode mode, const dba::PortConfig &config, uint16_t start, bool half) {
        BitWriter word(kDispatchWidth);
        word.put(4, port).put(2, static_cast<int>(mode));
        word.put(10, config.n).put(16, config.capacity).put(8, config.overhead);
        word.put(1, config.static_mode).put(8, config.poll_interval).put(8, config.poll_words);
        word.put(9, start).put(1, half);
        for (int i = 0; i < kDispatchWidth; ++i)
            set_field(core_.dispatch.data(), lane * kDispatchWidth + i, 1, (word.words()[i / 32] >> (i % 32)) & 1);
        core_.dispatch_valid |= 1u << lane;
    }

    bool all_done(const std::array<Job, kLanes> &jobs) const {
        for (const Job &job : jobs)
            if (job.port >= 0 && !job.done) return false;
        return true;
    }

    // flips bits of a stored word behind the ECC
    void corrupt_sla(int context, int first_bit, int second_bit) {
        auto &memory = sla_memory(context % 8);
        int row = context / 8;
        memory[row][first_bit / 32] ^= 1u << (first_bit % 32);
        if (second_bit >= 0) memory[row][second_bit / 32] ^= 1u << (second_bit % 32);
    }

    std::array<uint32_t, 3> stored_sla(int context) {
        auto &word = sla_memory(context % 8)[context / 8];
        return {word[0], word[1], word[2]};
    }

private:
    Vengine_core core_;
    std::mt19937_64 random_;

    VlUnpacked<QData, 768> &id_memory(int bank) {
        auto *root = core_.rootp;
        switch (bank) {
        case 0: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__0__KET____DOT__id_memory;
        case 1: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__1__KET____DOT__id_memory;
        case 2: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__2__KET____DOT__id_memory;
        case 3: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__3__KET____DOT__id_memory;
        case 4: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__4__KET____DOT__id_memory;
        case 5: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__5__KET____DOT__id_memory;
        case 6: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__6__KET____DOT__id_memory;
        default: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__7__KET____DOT__id_memory;
        }
    }

    VlUnpacked<VlWide<3>, 768> &sla_memory(int bank) {
        auto *root = core_.rootp;
        switch (bank) {
        case 0: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__0__KET____DOT__sla_memory;
        case 1: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__1__KET____DOT__sla_memory;
        case 2: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__2__KET____DOT__sla_memory;
        case 3: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__3__KET____DOT__sla_memory;
        case 4: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__4__KET____DOT__sla_memory;
        case 5: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__5__KET____DOT__sla_memory;
        case 6: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__6__KET____DOT__sla_memory;
        default: return root->engine_core__DOT__u_banks__DOT__g_bank__BRA__7__KET____DOT__sla_memory;
        }
    }

public:
    // slot at the head of a lane's read requests, or -1
    int read_head_slot(int lane) {
        auto *root = core_.rootp;
        uint32_t head = (root->engine_core__DOT__read_head >> (lane * 8)) & 0xFF;
        if (!head) return -1;
        uint64_t request = get_field(root->engine_core__DOT__read_request.data(), lane * 20, 20);
        return static_cast<int>(((request >> 9) & 0x3F) * 8) + __builtin_ctz(head);
    }

    // context of the word at the head of a lane's write-back queue, or -1
    int write_head(int lane) {
        auto *root = core_.rootp;
        uint32_t head = (root->engine_core__DOT__write_head >> (lane * 8)) & 0xFF;
        if (!head) return -1;
        int bank = __builtin_ctz(head);
        int row = static_cast<int>((root->engine_core__DOT__write_row >> (lane * 10)) & 0x3FF);
        return row * 8 + bank;
    }

private:
    void collect(std::array<Job, kLanes> &jobs) {
        for (int l = 0; l < kLanes; ++l) {
            if ((core_.dispatch_valid >> l) & 1 && !((core_.dispatch_ready >> l) & 1))
                fail("dispatch offered to a busy lane");
            if ((core_.record_valid >> l) & 1) {
                uint64_t bits = get_field(core_.record.data(), l * kRecordWidth, kRecordWidth);
                uint32_t words[2] = {static_cast<uint32_t>(bits), static_cast<uint32_t>(bits >> 32)};
                BitReader reader(words, kRecordWidth);
                Record record;
                record.slot = reader.get(9);
                record.alloc_id = reader.get(14);
                record.burst_profile = reader.get(2);
                record.report_request = reader.get(1);
                record.poll = reader.get(1);
                record.first_of_onu = reader.get(1);
                record.size = reader.get(16);
                jobs[l].records.push_back(record);
            }
            if ((core_.done >> l) & 1) {
                jobs[l].done = true;
                jobs[l].done_cycle = cycle;
                jobs[l].rotating_start = get_field(core_.done_rotating_start, l * 9, 9);
                jobs[l].end = get_field(core_.done_end, l * 16, 16);
                jobs[l].idle = get_field(core_.done_idle, l * 16, 16);
                if (static_cast<int>(get_field(core_.done_port, l * 4, 4)) != jobs[l].port)
                    fail("done for the wrong port on lane " + std::to_string(l));
            }
            if ((core_.read_stall >> l) & 1) ++stalls[l];
        }
        for (int b = 0; b < 8; ++b) {
            corrected_events += (core_.ecc_corrected >> b) & 1;
            uncorrectable_events += (core_.ecc_uncorrectable >> b) & 1;
        }
    }
};

struct Provision {
    int n_max;
    int onu_max;
    int overhead_max;
    int rate_max;
    int demand_max;
};

void provision(dba::PortState &state, std::mt19937_64 &random, bool full) {
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    state.config.n = static_cast<uint16_t>(full ? 512 : pick(1, 512));
    state.config.capacity = static_cast<uint16_t>(pick(2000, 38880));
    state.config.overhead = static_cast<uint8_t>(pick(0, 24));
    state.config.poll_interval = static_cast<uint8_t>(pick(0, 6));
    state.config.poll_words = static_cast<uint8_t>(pick(0, 2));
    int onu_left = 0;
    for (int s = 0; s < 512; ++s) {
        dba::IdWord &id = state.id[s];
        if (onu_left == 0 || s == 0) {
            id.first = true;
            onu_left = pick(1, 6);
        }
        --onu_left;
        id.valid = pick(0, 19) != 0;
        id.alloc_id = static_cast<uint16_t>(pick(0, 16383));
        id.onu_id = static_cast<uint16_t>(pick(0, 1023));
        id.burst_profile = static_cast<uint8_t>(pick(0, 3));
        dba::SlaWord &sla = state.sla[s];
        sla.f = pick(0, 1) ? 0 : pick(0, 400);
        sla.a = pick(0, 2) ? pick(0, 800) : 0;
        sla.m = pick(0, 1600);
        sla.w = static_cast<uint8_t>(pick(0, 255));
        sla.na = pick(0, 1);
        sla.lb = pick(0, 3) == 0;
    }
}

}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
    int frames = argc > 2 ? std::atoi(argv[2]) : 6;
    std::mt19937_64 random(seed);
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

    Bench bench(seed);
    std::array<dba::PortState, dba::kPorts> ports{};
    std::array<bool, dba::kPorts> provisioned{};
    int computations = 0, records = 0, host_reads = 0, corrections = 0, double_flips = 0, id_corrections = 0;
    int races = 0, ahead_reads = 0;
    int aligned_frames = 0;
    uint64_t aligned_cycles = 0, aligned_slots = 0;

    for (int frame = 0; frame < frames; ++frame) {
        // four distinct ports, one per lane; every third frame all four sweeps are aligned on full ports
        bool aligned = frame % 3 == 0;
        std::vector<int> choice(dba::kPorts);
        for (int p = 0; p < dba::kPorts; ++p) choice[p] = p;
        std::shuffle(choice.begin(), choice.end(), random);
        std::array<Job, kLanes> jobs{};
        bool half = frame & 1;
        std::vector<std::pair<int, std::array<uint32_t, 3>>> flips;
        std::vector<std::pair<int, uint64_t>> id_flips;
        std::vector<int> repairs;

        for (int l = 0; l < kLanes; ++l) {
            int port = choice[l];
            dba::PortState &state = ports[port];
            if (!provisioned[port] || (aligned && state.config.n != 512)) {
                dba::Context zero{};
                auto contexts = state.context;
                provision(state, random, aligned);
                if (!provisioned[port]) contexts.fill(zero);
                state.context = contexts;
                state.rotating_start = 0;
                for (int s = 0; s < 512; ++s) {
                    bench.host_write(false, port * 512 + s, dba::pack_id(state.id[s]));
                    bench.host_write(true, port * 512 + s, dba::pack_sla(state.sla[s]));
                }
                provisioned[port] = true;
            }
            // reports of the closed window, every row written
            std::array<dba::Report, 512> reports{};
            for (int s = 0; s < 512; ++s) {
                reports[s].present = chance(0.7);
                reports[s].demand = reports[s].present ? pick(0, 3000) : 0;
                bench.report_write(port, s, half, dba::pack_report_row(reports[s]));
            }
            // ECC faults: a single flip of an ID or SLA word is corrected by the bank when a lane
            // reads it, a double flip takes its slot out of the computation until the host
            // rewrites the word; single flips of one frame go to different banks
            if (frame % 2 == 1) {
                std::vector<int> slots;
                for (int s = (2 * l + frame) % 8; s < state.config.n; s += 8) slots.push_back(s);
                if (!slots.empty()) {
                    int slot = slots[pick(0, static_cast<int>(slots.size()) - 1)];
                    int context = port * 512 + slot;
                    if (l % 2 == 0) {
                        id_flips.push_back({context, bench.stored_id(context)});
                        bench.flip_id(context, pick(0, 35));
                    } else {
                        flips.push_back({context, bench.stored_sla(context)});
                        bench.corrupt_sla(context, pick(0, 71), -1);
                    }
                    ++corrections;
                }
            }
            int broken = -1;
            if (frame % 4 == 3 && l == 0) {
                broken = pick(0, state.config.n - 1);
                int first = pick(0, 70);
                bench.corrupt_sla(port * 512 + broken, first, pick(first + 1, 71));
                ++double_flips;
                repairs.push_back(port * 512 + broken);
            }
            bool broken_valid = broken >= 0 && state.id[broken].valid;
            if (broken >= 0) state.id[broken].valid = false;
            jobs[l].port = port;
            jobs[l].mode = !aligned && chance(0.15) ? dba::Mode::static_loss : dba::Mode::dynamic;
            dba::PortState expected_state = state;
            jobs[l].before = state.context;
            jobs[l].reports = reports;
            jobs[l].expected = dba::compute_port(expected_state, reports, jobs[l].mode);
            jobs[l].config = state.config;
            jobs[l].start = state.rotating_start;
            if (broken >= 0) expected_state.id[broken].valid = broken_valid;
            state = expected_state;
        }
        for (int l = 0; l < kLanes; ++l)
            bench.dispatch(l, jobs[l].port, jobs[l].mode, jobs[l].config, jobs[l].start, half);

        uint64_t start = bench.cycle;
        while (!bench.all_done(jobs)) {
            // host reads of rows of ports that no lane computes
            if (chance(0.02)) {
                int port = choice[pick(kLanes, dba::kPorts - 1)];
                if (provisioned[port]) {
                    int slot = pick(0, 511);
                    bool uncorrectable = false;
                    int latency = 0;
                    uint64_t data = bench.host_read(1, port * 512 + slot, false, uncorrectable, latency, &jobs);
                    ++host_reads;
                    if (data != dba::pack_sla(ports[port].sla[slot]) || uncorrectable)
                        bench.fail("host SLA read of port " + std::to_string(port) + " slot " + std::to_string(slot));
                    continue;
                }
            }
            // host reads of an ID word a few slots ahead of a lane's reads, with a single flip
            // planted first, so that the correction the host read starts meets the lane's read
            if (chance(0.01)) {
                int lane = pick(0, kLanes - 1);
                const Job &job = jobs[lane];
                int head = bench.read_head_slot(lane);
                int slot = head + pick(3, 8);
                int context = job.port * 512 + slot;
                bool flipped = std::any_of(id_flips.begin(), id_flips.end(),
                                           [&](const auto &flip) { return flip.first == context; });
                if (head >= 0 && slot < ports[job.port].config.n && !flipped) {
                    id_flips.push_back({context, bench.stored_id(context)});
                    bench.flip_id(context, pick(0, 35));
                    bool uncorrectable = false;
                    int latency = 0;
                    uint64_t data = bench.host_read(0, context, false, uncorrectable, latency, &jobs);
                    ++host_reads;
                    ++ahead_reads;
                    if (data != dba::pack_id(ports[job.port].id[slot]) || uncorrectable)
                        bench.fail("host ID read ahead of lane " + std::to_string(lane));
                    continue;
                }
            }
            // host reads of contexts under write-back return the old or the new word, often the
            // word at the head of a write-back queue
            if (chance(0.04)) {
                int lane = pick(0, kLanes - 1);
                const Job &job = jobs[lane];
                int head = bench.write_head(lane);
                int slot = head >= 0 && chance(0.7) ? head % 512 : pick(0, 511);
                bool uncorrectable = false;
                int latency = 0;
                uint64_t data = bench.host_read(2, job.port * 512 + slot, false, uncorrectable, latency, &jobs);
                ++host_reads;
                if ((data != dba::pack_context(job.before[slot]) &&
                     data != dba::pack_context(ports[job.port].context[slot])) || uncorrectable)
                    bench.fail("host context read of port " + std::to_string(job.port) + " slot " +
                               std::to_string(slot) + " under computation");
                continue;
            }
            bench.tick(&jobs);
            if (bench.cycle - start > 200000) {
                bench.fail("computations did not end");
                break;
            }
        }
        bench.tick(&jobs);

        uint64_t last = 0;
        for (int l = 0; l < kLanes; ++l) {
            Job &job = jobs[l];
            ++computations;
            records += static_cast<int>(job.records.size());
            last = std::max(last, job.done_cycle);
            std::string where = "frame " + std::to_string(frame) + " lane " + std::to_string(l) + " port " +
                                std::to_string(job.port) + ": ";
            if (job.records.size() != job.expected.grants.size())
                bench.fail(where + "record count " + std::to_string(job.records.size()) + " expected " +
                           std::to_string(job.expected.grants.size()));
            size_t common = std::min(job.records.size(), job.expected.grants.size());
            for (size_t i = 0; i < common; ++i) {
                const Record &got = job.records[i];
                const dba::Grant &want = job.expected.grants[i];
                if (got.slot != want.slot || got.alloc_id != want.alloc_id || got.size != want.size ||
                    got.burst_profile != want.burst_profile || got.report_request != want.report_request ||
                    got.poll != want.poll || got.first_of_onu != want.first_of_onu) {
                    bench.fail(where + "record " + std::to_string(i) + " slot " + std::to_string(got.slot) +
                               " size " + std::to_string(got.size) + " expected slot " +
                               std::to_string(want.slot) + " size " + std::to_string(want.size));
                    break;
                }
            }
            if (job.end != job.expected.end || job.idle != job.expected.idle) bench.fail(where + "map end");
            if (job.rotating_start != ports[job.port].rotating_start) bench.fail(where + "rotating start");
        }
        if (aligned) {
            ++aligned_frames;
            aligned_cycles += last - start;
            aligned_slots += 512;
        }

        // single flips of rows that a lane read are gone, the others stay
        for (const auto &[context, original] : flips) {
            int port = context / 512, slot = context % 512;
            bool read = slot < ports[port].config.n &&
                        std::find(repairs.begin(), repairs.end(), context) == repairs.end();
            bool corrected = bench.stored_sla(context) == original;
            if (read != corrected)
                bench.fail("SLA word of context " + std::to_string(context) + (read ? " not corrected" : " rewritten"));
        }
        for (const auto &[context, original] : id_flips) {
            int port = context / 512, slot = context % 512;
            bool read = slot < ports[port].config.n;
            bool corrected = bench.stored_id(context) == original;
            if (read != corrected)
                bench.fail("ID word of context " + std::to_string(context) + (read ? " not corrected" : " rewritten"));
            ++id_corrections;
        }
        for (int context : repairs) bench.host_write(true, context, dba::pack_sla(ports[context / 512].sla[context % 512]));

        // contexts and scrubbed SLA words through host reads
        for (int l = 0; l < kLanes; ++l) {
            int port = jobs[l].port;
            for (int s = 0; s < 512; s += (frame % 2 ? 1 : 7)) {
                bool uncorrectable = false;
                int latency = 0;
                uint64_t context = bench.host_read(2, port * 512 + s, false, uncorrectable, latency);
                ++host_reads;
                if (context != dba::pack_context(ports[port].context[s]) || uncorrectable) {
                    bench.fail("context of port " + std::to_string(port) + " slot " + std::to_string(s));
                    break;
                }
                uint64_t report = bench.host_read(3, port * 512 + s, half, uncorrectable, latency);
                ++host_reads;
                if (report != dba::pack_report_row(jobs[l].reports[s]) || uncorrectable) {
                    bench.fail("report row of port " + std::to_string(port) + " slot " + std::to_string(s));
                    break;
                }
            }
        }
        // a host write racing the correction that a host read of the same ID word starts, at
        // offsets from a hold of the read to a write after the correction has landed
        for (int offset = -4; offset <= 4; ++offset) {
            int port = choice[kLanes + (offset + 4) % (dba::kPorts - kLanes)];
            if (!provisioned[port]) continue;
            int slot = pick(0, 511);
            dba::IdWord id = ports[port].id[slot];
            id.alloc_id = static_cast<uint16_t>((id.alloc_id + 1 + pick(0, 1000)) & 0x3FFF);
            bench.race(port * 512 + slot, pick(0, 35), dba::pack_id(id), offset, frame % 2 ? 2 : 0);
            ports[port].id[slot] = id;
            ++races;
            bool uncorrectable = false;
            int latency = 0;
            uint64_t data = bench.host_read(0, port * 512 + slot, false, uncorrectable, latency);
            if (data != dba::pack_id(id) || uncorrectable)
                bench.fail("host write lost to a correction at offset " + std::to_string(offset));
        }
        if (bench.errors > 10) break;
    }

    std::printf("computations %d, records %d, host reads %d, planted flips %d single %d double, corrected events "
                "%llu, uncorrectable events %llu\n",
                computations, records, host_reads, corrections, double_flips,
                static_cast<unsigned long long>(bench.corrected_events),
                static_cast<unsigned long long>(bench.uncorrectable_events));
    if (aligned_frames)
        std::printf("four aligned lanes on full ports: %.1f cycles per computation, %.3f cycles per slot\n",
                    static_cast<double>(aligned_cycles) / aligned_frames,
                    static_cast<double>(aligned_cycles) / static_cast<double>(aligned_slots));
    std::printf("host reads held by a write of their word: %d cycles\n", bench.host_holds);
    std::printf("ID words corrected by the banks: %d, host write races: %d, host ID reads ahead of a lane: %d, "
                "consecutive grants checked: %llu\n",
                id_corrections, races, ahead_reads, static_cast<unsigned long long>(bench.double_grants_checked));
    if (bench.host_holds == 0) bench.fail("no host read was held");
    if (id_corrections == 0 || races == 0) bench.fail("no ID correction or race was run");
    std::printf("read stalls per lane: %llu %llu %llu %llu\n", static_cast<unsigned long long>(bench.stalls[0]),
                static_cast<unsigned long long>(bench.stalls[1]), static_cast<unsigned long long>(bench.stalls[2]),
                static_cast<unsigned long long>(bench.stalls[3]));
    if ((bench.uncorrectable_events != 0) != (double_flips != 0)) bench.fail("uncorrectable events do not follow the double flips");
    if (corrections != 0 && bench.corrected_events == 0) bench.fail("no corrected event for the planted flips");
    std::printf("%d passed, %d failed\n", bench.errors == 0 ? computations : 0, bench.errors);
    return bench.errors == 0 ? 0 : 1;
}
