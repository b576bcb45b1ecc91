#include "Vlane.h"
#include "bits.hpp"
#include "dba_model.hpp"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <map>
#include <sstream>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#ifndef BENCH_READ_LATENCY
#define BENCH_READ_LATENCY 5
#endif

namespace {

constexpr int kDispatchWidth = 67;
constexpr int kRowWidth = 189;
constexpr int kRecordWidth = 44;

int bank_of(uint32_t one_hot) {
    for (int b = 0; b < 8; ++b)
        if (one_hot == (1u << b)) return b;
    return -1;
}

struct Tables {
    std::array<uint32_t, 6144> id{};
    std::array<uint64_t, 6144> sla{};
    std::array<uint64_t, 6144> context{};
    std::array<std::array<uint32_t, 6144>, 2> report{};
};

struct Response {
    bool valid = false;
    BitWriter row{kRowWidth};
};

struct Options {
    double read_grant = 1.0;
    double write_grant = 1.0;
    double corrected = 0.0;
    std::vector<bool> broken = std::vector<bool>(512, false);
};

struct Record {
    uint16_t slot, alloc_id, size;
    uint8_t burst_profile;
    bool report_request, poll, first_of_onu;
};

struct Outcome {
    std::vector<Record> records;
    uint16_t rotating_start = 0, granted = 0, end = 0, idle = 0, count = 0;
    uint32_t credit_words = 0, shortfalls = 0;
    uint64_t cycles = 0, stalls = 0, pass3_at = 0;
};

class Bench {
public:
    explicit Bench(uint64_t seed) : random_(seed) {
        lane_.clk = 0;
        lane_.rst = 1;
        step();
        step();
        lane_.rst = 0;
        step();
    }

    Tables tables;
    Options options;
    int errors = 0;

    Outcome run(int port, dba::Mode mode, const dba::PortConfig &config, uint16_t start, bool half) {
        BitWriter dispatch(kDispatchWidth);
        dispatch.put(4, port).put(2, static_cast<int>(mode));
        dispatch.put(10, config.n).put(16, config.capacity).put(8, config.overhead);
        dispatch.put(1, config.static_mode).put(8, config.poll_interval).put(8, config.poll_words);
        dispatch.put(9, start).put(1, half);
        copy_words(lane_.dispatch, dispatch, kDispatchWidth);

        Outcome outcome;
        port_ = port;
        n_ = config.n;
        reads_ = 0;
        half_ = half;
        dynamic_ = mode == dba::Mode::dynamic && !config.static_mode;
        lane_.dispatch_valid = 1;
        bool accepted = false;
        while (true) {
            cycle(outcome, accepted);
            if (!accepted && lane_.dispatch_ready) accepted = true;
            if (accepted) lane_.dispatch_valid = 0;
            if (lane_.done) break;
            if (++outcome.cycles > 100000) {
                std::printf("FAIL port %d: no done after %llu cycles\n", port,
                            static_cast<unsigned long long>(outcome.cycles));
                ++errors;
                break;
            }
        }
        outcome.rotating_start = lane_.done_rotating_start;
        outcome.granted = lane_.done_granted;
        outcome.end = lane_.done_end;
        outcome.idle = lane_.done_idle;
        outcome.count = lane_.done_records;
        outcome.credit_words = lane_.done_credit_words;
        outcome.shortfalls = lane_.done_shortfalls;
        step();
        return outcome;
    }

private:
    Vlane lane_;
    std::mt19937_64 random_;
    std::deque<Response> pipe_ = std::deque<Response>(BENCH_READ_LATENCY);
    int port_ = 0, n_ = 0, reads_ = 0;
    bool half_ = false, dynamic_ = false;

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }

    void step() {
        lane_.clk = 0;
        lane_.eval();
        lane_.clk = 1;
        lane_.eval();
    }

    // the bench plays the banks: grants are registered and seen by the lane one cycle later,
    // the arbiter takes the request behind a head granted in the cycle before, and the head
    // in the cycle after a grant is the granted request
    bool read_granted_ = false, write_granted_ = false;
    int read_granted_bank_ = -1, write_granted_bank_ = -1;

    void fail(const char *what) {
        std::printf("FAIL %s\n", what);
        ++errors;
    }

    void cycle(Outcome &outcome, bool accepted) {
        lane_.read_grant = read_granted_;
        lane_.write_grant = write_granted_;
        Response &now = pipe_.front();
        lane_.response_valid = now.valid;
        copy_words(lane_.response, now.row, kRowWidth);
        lane_.clk = 0;
        lane_.eval();

        if (lane_.record_valid) {
            uint32_t words[2] = {static_cast<uint32_t>(lane_.record), static_cast<uint32_t>(lane_.record >> 32)};
            BitReader reader(words, kRecordWidth);
            Record record;
            record.slot = reader.get(9);
            record.alloc_id = reader.get(14);
            record.burst_profile = reader.get(2);
            record.report_request = reader.get(1);
            record.poll = reader.get(1);
            record.first_of_onu = reader.get(1);
            record.size = reader.get(16);
            outcome.records.push_back(record);
        }
        if (lane_.pass3_start) outcome.pass3_at = outcome.cycles;
        if ((lane_.read_next && !lane_.read_head) || (lane_.write_next && !lane_.write_head))
            fail("a request behind an empty head");
        if ((lane_.read_head && bank_of(lane_.read_head) < 0) || (lane_.read_next && bank_of(lane_.read_next) < 0) ||
            (lane_.write_head && bank_of(lane_.write_head) < 0) || (lane_.write_next && bank_of(lane_.write_next) < 0))
            fail("a request for more than one bank");

        // read port: the granted head gives the row, whose data return READ_LATENCY cycles later
        Response next;
        if (read_granted_) {
            int bank = bank_of(lane_.read_head);
            if (bank != read_granted_bank_) fail("the lane did not hold its granted read");
            uint32_t request = lane_.read_request;
            int row = (request >> 9) & 0x3FF;
            int half = (request >> 8) & 1;
            int link = (request >> 6) & 3;
            int report_row = request & 0x3F;
            bool report = (request >> 19) & 1;
            int context = row * 8 + bank;
            int slot = context % 512;
            if (bank < 0 || context / 512 != port_ || slot >= n_ || half != half_ || link != port_ / 4 ||
                report_row != (row & 63) || report != dynamic_) {
                std::printf("FAIL bad read request row %d bank %d half %d link %d report %d\n", row, bank, half, link,
                            report);
                ++errors;
                context = port_ * 512;
                slot = 0;
            }
            bool id_fix = chance(options.corrected);
            bool sla_fix = chance(options.corrected);
            // an uncorrectable row in the first sweep takes the slot out of the computation
            bool broken = reads_++ < n_ && options.broken[slot];
            next.valid = true;
            next.row.put(29, tables.id[context]).put(64, tables.sla[context]).put(64, tables.context[context]);
            next.row.put(29, tables.report[half][context]).put(1, id_fix).put(1, sla_fix).put(1, broken);
        }
        uint8_t read_request = read_granted_ ? lane_.read_next : lane_.read_head;
        bool read_grant = read_request && chance(options.read_grant);
        if (read_request && !read_grant) ++outcome.stalls;

        // write port
        if (write_granted_) {
            int bank = bank_of(lane_.write_head);
            if (bank != write_granted_bank_) fail("the lane did not hold its granted write-back");
            int context = static_cast<int>(lane_.write_row) * 8 + bank;
            if (bank < 0 || context / 512 != port_ || context % 512 >= n_) {
                std::printf("FAIL bad write row %d bank %d\n", static_cast<int>(lane_.write_row), bank);
                ++errors;
            } else {
                tables.context[context] = lane_.write_context;
            }
        }
        uint8_t write_request = write_granted_ ? lane_.write_next : lane_.write_head;
        bool write_grant = write_request && chance(options.write_grant);

        lane_.eval();
        lane_.clk = 1;
        lane_.eval();
        (void)accepted;

        read_granted_ = read_grant;
        read_granted_bank_ = read_grant ? bank_of(read_request) : -1;
        write_granted_ = write_grant;
        write_granted_bank_ = write_grant ? bank_of(write_request) : -1;
        pipe_.pop_front();
        pipe_.push_back(std::move(next));
    }
};

struct Scenario {
    const char *name;
    int n_min, n_max;
    int onu_max;
    int overhead_max;
    int capacity_min, capacity_max;
    int rate_max;
    int demand_max;
    double report_present;
    double static_chance;
    double na_chance;
    double lb_chance;
};

const Scenario kScenarios[] = {
    {"mixed", 1, 512, 8, 32, 1000, 38880, 4000, 20000, 0.8, 0.1, 0.6, 0.2},
    {"small ONUs", 256, 512, 1, 255, 9720, 9720, 200, 400, 0.9, 0.0, 0.6, 0.0},
    {"one demand", 512, 512, 4, 16, 38880, 38880, 0, 0, 0.0, 0.0, 0.6, 0.0},
    {"tight", 1, 64, 3, 255, 100, 2000, 2000, 5000, 0.9, 0.1, 0.6, 0.3},
    {"wide", 400, 512, 16, 8, 60000, 65535, 60000, 16000000, 0.7, 0.05, 0.6, 0.2},
    {"static", 1, 512, 8, 32, 1000, 38880, 4000, 20000, 0.8, 1.0, 0.6, 0.3},
    {"best effort", 64, 512, 6, 64, 20000, 65535, 100, 800, 0.7, 0.0, 0.1, 0.0},
    {"latency bound", 1, 512, 6, 32, 2000, 38880, 2000, 40000, 0.6, 0.1, 0.5, 0.6},
};

// hand-worked allocation cases of tests/cases, checked against the lane alone
struct CaseFrame {
    dba::Mode mode = dba::Mode::dynamic;
    std::array<dba::Report, 512> reports{};
    std::vector<std::map<std::string, long>> grants;
    std::map<std::string, long> map;
    std::vector<std::pair<int, std::map<std::string, long>>> contexts;
};

class CaseRunner {
public:
    CaseRunner(Bench &bench, const std::string &name) : bench_(bench), name_(name) {}

    int frames = 0;

    void line(const std::vector<std::string> &words, int number) {
        const std::string &kind = words[0];
        if (kind == "port") {
            finish_frame();
            auto keys = fields(words, 1, number);
            config_ = dba::PortConfig{};
            config_.n = static_cast<uint16_t>(value(keys, "n", config_.n));
            config_.capacity = static_cast<uint16_t>(value(keys, "capacity", config_.capacity));
            config_.overhead = static_cast<uint8_t>(value(keys, "overhead", config_.overhead));
            config_.static_mode = value(keys, "static", 0) != 0;
            config_.poll_interval = static_cast<uint8_t>(value(keys, "poll_interval", config_.poll_interval));
            config_.poll_words = static_cast<uint8_t>(value(keys, "poll_words", config_.poll_words));
            start_ = static_cast<uint16_t>(value(keys, "start", 0));
            for (int s = 0; s < 512; ++s) {
                bench_.tables.id[kPort * 512 + s] = dba::pack_id(dba::IdWord{});
                bench_.tables.sla[kPort * 512 + s] = dba::pack_sla(dba::SlaWord{});
                bench_.tables.context[kPort * 512 + s] = 0;
            }
            half_ = false;
        } else if (kind == "slot") {
            finish_frame();
            int slot = std::stoi(words.at(1));
            auto keys = fields(words, 2, number);
            dba::IdWord id;
            id.alloc_id = static_cast<uint16_t>(value(keys, "alloc", 0));
            id.onu_id = static_cast<uint16_t>(value(keys, "onu", 0));
            id.first = value(keys, "first", 0);
            id.valid = value(keys, "valid", 0);
            id.burst_profile = static_cast<uint8_t>(value(keys, "profile", 0));
            dba::SlaWord sla;
            sla.f = static_cast<uint32_t>(value(keys, "f", 0));
            sla.a = static_cast<uint32_t>(value(keys, "a", 0));
            sla.m = static_cast<uint32_t>(value(keys, "m", 0));
            sla.w = static_cast<uint8_t>(value(keys, "w", 0));
            sla.na = value(keys, "na", 0);
            sla.lb = value(keys, "lb", 0);
            dba::Context context;
            context.frac_f = static_cast<uint8_t>(value(keys, "frac_f", 0));
            context.frac_a = static_cast<uint8_t>(value(keys, "frac_a", 0));
            context.frac_m = static_cast<uint8_t>(value(keys, "frac_m", 0));
            context.poll_age = static_cast<uint8_t>(value(keys, "age", 0));
            context.last_grant = static_cast<uint16_t>(value(keys, "last", 0));
            context.bucket = static_cast<uint32_t>(value(keys, "bucket", 0));
            bench_.tables.id[kPort * 512 + slot] = dba::pack_id(id);
            bench_.tables.sla[kPort * 512 + slot] = dba::pack_sla(sla);
            bench_.tables.context[kPort * 512 + slot] = dba::pack_context(context);
        } else if (kind == "frame") {
            finish_frame();
            frame_ = CaseFrame{};
            std::string mode = words.size() > 1 ? words[1] : "";
            frame_.mode = mode == "mode=static_host"   ? dba::Mode::static_host
                          : mode == "mode=static_loss" ? dba::Mode::static_loss
                                                       : dba::Mode::dynamic;
            open_ = true;
        } else if (kind == "report") {
            int slot = std::stoi(words.at(1));
            frame_.reports[slot].present = true;
            frame_.reports[slot].demand = static_cast<uint32_t>(std::stol(words.at(2)));
        } else if (kind == "grant") {
            frame_.grants.push_back(fields(words, 1, number));
        } else if (kind == "map") {
            frame_.map = fields(words, 1, number);
        } else if (kind == "context") {
            frame_.contexts.push_back({std::stoi(words.at(1)), fields(words, 2, number)});
        } else {
            fail("line " + std::to_string(number) + ": unknown line '" + kind + "'");
        }
    }

    void finish_frame() {
        if (!open_) return;
        open_ = false;
        ++frames;
        for (int s = 0; s < 512; ++s)
            bench_.tables.report[half_][kPort * 512 + s] = dba::pack_report_row(frame_.reports[s]);
        Outcome outcome = bench_.run(kPort, frame_.mode, config_, start_, half_);
        half_ = !half_;
        std::string where = "frame " + std::to_string(frames) + ": ";
        if (outcome.records.size() != frame_.grants.size())
            fail(where + "record count " + std::to_string(outcome.records.size()) + " expected " +
                 std::to_string(frame_.grants.size()));
        for (size_t i = 0; i < std::min(outcome.records.size(), frame_.grants.size()); ++i) {
            const Record &got = outcome.records[i];
            auto &want = frame_.grants[i];
            bool first_ok = !want.count("first") || want["first"] == got.first_of_onu;
            if (got.slot != want["slot"] || got.alloc_id != want["alloc"] || got.burst_profile != want["profile"] ||
                got.report_request != want["rr"] || got.poll != want["poll"] || got.size != want["size"] ||
                !first_ok) {
                fail(where + "record " + std::to_string(i) + " slot " + std::to_string(got.slot) + " size " +
                     std::to_string(got.size) + ", expected slot " + std::to_string(want["slot"]) + " size " +
                     std::to_string(want["size"]));
                break;
            }
        }
        if (outcome.end != frame_.map["end"] || outcome.idle != frame_.map["idle"] ||
            outcome.rotating_start != frame_.map["start"])
            fail(where + "map end " + std::to_string(outcome.end) + " idle " + std::to_string(outcome.idle) +
                 " start " + std::to_string(outcome.rotating_start));
        for (auto &[slot, want] : frame_.contexts) {
            dba::Context got = dba::unpack_context(bench_.tables.context[kPort * 512 + slot]);
            if (got.frac_f != want["frac_f"] || got.frac_a != want["frac_a"] || got.frac_m != want["frac_m"] ||
                got.poll_age != want["age"] || got.last_grant != want["last"] ||
                (want.count("bucket") && got.bucket != static_cast<uint32_t>(want["bucket"])))
                fail(where + "context of slot " + std::to_string(slot));
        }
        start_ = outcome.rotating_start;
    }

private:
    static constexpr int kPort = 6;
    Bench &bench_;
    std::string name_;
    dba::PortConfig config_;
    uint16_t start_ = 0;
    bool half_ = false, dynamic_ = false;
    bool open_ = false;
    CaseFrame frame_;

    void fail(const std::string &what) {
        std::printf("FAIL %s %s\n", name_.c_str(), what.c_str());
        ++bench_.errors;
    }

    std::map<std::string, long> fields(const std::vector<std::string> &words, size_t from, int number) {
        std::map<std::string, long> keys;
        for (size_t i = from; i < words.size(); ++i) {
            auto equals = words[i].find('=');
            if (equals == std::string::npos) {
                fail("line " + std::to_string(number) + ": expected key=value, got '" + words[i] + "'");
                continue;
            }
            keys[words[i].substr(0, equals)] = std::stol(words[i].substr(equals + 1), nullptr, 0);
        }
        return keys;
    }

    static long value(const std::map<std::string, long> &keys, const std::string &name, long otherwise) {
        auto found = keys.find(name);
        return found == keys.end() ? otherwise : found->second;
    }
};

int run_cases(const std::string &folder) {
    Bench bench(1);
    std::vector<std::filesystem::path> files;
    for (const auto &entry : std::filesystem::directory_iterator(folder))
        if (entry.path().filename().string().rfind("alloc_", 0) == 0 && entry.path().extension() == ".txt")
            files.push_back(entry.path());
    std::sort(files.begin(), files.end());
    int frames = 0;
    for (const auto &path : files) {
        CaseRunner runner(bench, path.filename().string());
        std::ifstream input(path);
        std::string text;
        int number = 0;
        while (std::getline(input, text)) {
            ++number;
            text = text.substr(0, text.find('#'));
            std::istringstream stream(text);
            std::vector<std::string> words;
            for (std::string word; stream >> word;) words.push_back(word);
            if (!words.empty()) runner.line(words, number);
        }
        runner.finish_frame();
        frames += runner.frames;
    }
    if (files.empty()) {
        std::printf("FAIL no allocation cases in %s\n", folder.c_str());
        ++bench.errors;
    }
    std::printf("allocation cases: %zu files, %d frames\n", files.size(), frames);
    std::printf("%d passed, %d failed\n", bench.errors == 0 ? frames : 0, bench.errors);
    return bench.errors == 0 ? 0 : 1;
}

}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    if (argc > 2 && std::string(argv[1]) == "cases") return run_cases(argv[2]);
    uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
    int rounds = argc > 2 ? std::atoi(argv[2]) : 40;
    std::mt19937_64 random(seed);
    auto pick = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

    Bench bench(seed);
    int computations = 0, records = 0, with_g2 = 0, with_g3 = 0, polls = 0, statics = 0;
    uint64_t ideal_cycles = 0, ideal_slots = 0;
    long overhead_low = 1 << 30, overhead_high = 0, static_low = 1 << 30, static_high = 0;
    long class_slots = 0, class_credit = 0, class_shortfalls = 0;

    for (int round = 0; round < rounds; ++round) {
        const Scenario &scenario = kScenarios[round % (sizeof kScenarios / sizeof kScenarios[0])];
        int port = pick(0, 11);

        dba::PortState state;
        state.config.n = static_cast<uint16_t>(pick(scenario.n_min, scenario.n_max));
        state.config.capacity = static_cast<uint16_t>(pick(scenario.capacity_min, scenario.capacity_max));
        state.config.overhead = static_cast<uint8_t>(pick(0, scenario.overhead_max));
        state.config.poll_interval = static_cast<uint8_t>(chance(0.2) ? 0 : pick(1, 12));
        state.config.poll_words = static_cast<uint8_t>(pick(0, 3));
        state.config.static_mode = chance(0.05);

        int onu_left = 0;
        for (int s = 0; s < 512; ++s) {
            dba::IdWord &id = state.id[s];
            if (onu_left == 0 || s == 0) {
                id.first = s == 0 ? !chance(0.02) : true;
                onu_left = pick(1, scenario.onu_max);
            }
            --onu_left;
            id.valid = !chance(0.05);
            id.alloc_id = static_cast<uint16_t>(pick(0, 16383));
            id.onu_id = static_cast<uint16_t>(pick(0, 1023));
            id.burst_profile = static_cast<uint8_t>(pick(0, 3));
            dba::SlaWord &sla = state.sla[s];
            int rate = scenario.rate_max;
            sla.f = chance(0.5) ? 0 : pick(0, rate);
            sla.a = chance(0.3) ? 0 : pick(0, rate * 2);
            sla.m = chance(0.1) ? 262143 : pick(0, rate * 4 + 8);
            sla.w = static_cast<uint8_t>(chance(0.2) ? 0 : pick(1, 255));
            sla.na = chance(scenario.na_chance);
            sla.lb = chance(scenario.lb_chance);
            dba::Context &context = state.context[s];
            context.frac_f = pick(0, 3);
            context.frac_a = pick(0, 3);
            context.frac_m = pick(0, 3);
            context.poll_age = static_cast<uint8_t>(pick(0, 255));
            context.last_grant = static_cast<uint16_t>(pick(0, 65535));
            // stored buckets: empty, within the depth, above it after a lowered w, all 14 stored
            // bits set (the banks return bits 19:14 as 0)
            int depth = 64 * sla.w;
            switch (pick(0, 6)) {
            case 0: context.bucket = 0; break;
            case 1: context.bucket = 0x3FFF; break;
            case 2:
            case 3: context.bucket = static_cast<uint32_t>(pick(depth, 0x3FFF)); break;
            case 4: context.bucket = static_cast<uint32_t>(depth); break;
            default: context.bucket = static_cast<uint32_t>(pick(0, depth)); break;
            }
        }
        if (scenario.rate_max == 0) {
            int only = pick(0, state.config.n - 1);
            state.sla[only].m = 262143;
            state.sla[only].na = true;
        }
        state.rotating_start = static_cast<uint16_t>(pick(0, 600) < 300 ? 0 : pick(0, 511));

        for (int s = 0; s < 512; ++s) {
            int c = port * 512 + s;
            bench.tables.id[c] = dba::pack_id(state.id[s]);
            bench.tables.sla[c] = dba::pack_sla(state.sla[s]);
            bench.tables.context[c] = dba::pack_context(state.context[s]);
        }

        bench.options.read_grant = round % 3 == 0 ? 1.0 : 0.3 + 0.6 * std::uniform_real_distribution<double>(0, 1)(random);
        bench.options.write_grant = round % 3 == 0 ? 1.0 : 0.5;
        bench.options.corrected = round % 5 == 4 ? 0.05 : 0.0;

        for (int frame = 0; frame < 4; ++frame) {
            bool half = frame & 1;
            std::array<dba::Report, 512> reports{};
            for (int s = 0; s < 512; ++s) {
                reports[s].present = chance(scenario.report_present);
                reports[s].demand = reports[s].present ? pick(0, scenario.demand_max) : 0;
                if (scenario.rate_max == 0 && state.sla[s].m == 262143) {
                    reports[s].present = true;
                    reports[s].demand = 16000000;
                }
                if (chance(0.05)) reports[s].demand = 16777215;
                bench.tables.report[half][port * 512 + s] = dba::pack_report_row(reports[s]);
            }
            dba::Mode mode = chance(scenario.static_chance) ? (chance(0.5) ? dba::Mode::static_host
                                                                            : dba::Mode::static_loss)
                                                            : dba::Mode::dynamic;
            uint16_t start = state.rotating_start;
            dba::PortState expected_state = state;
            for (int s = 0; s < 512; ++s) {
                bench.options.broken[s] = round % 7 == 6 && chance(0.03);
                if (bench.options.broken[s]) expected_state.id[s].valid = false;
            }
            dba::MapResult expected = dba::compute_port(expected_state, reports, mode);
            Outcome outcome = bench.run(port, mode, state.config, start, half);
            ++computations;
            records += static_cast<int>(outcome.records.size());
            for (const auto &grant : expected.grants) {
                with_g2 += grant.g2 > 0;
                with_g3 += grant.g3 > 0;
                polls += grant.poll;
            }
            bool dynamic = mode == dba::Mode::dynamic && !state.config.static_mode;
            statics += !dynamic;
            if (bench.options.read_grant == 1.0 && bench.options.write_grant == 1.0 && dynamic) {
                ideal_cycles += outcome.cycles;
                ideal_slots += state.config.n;
                long extra = static_cast<long>(outcome.cycles) - 3L * state.config.n;
                overhead_low = std::min(overhead_low, extra);
                overhead_high = std::max(overhead_high, extra);
            }
            if (bench.options.read_grant == 1.0 && bench.options.write_grant == 1.0 && !dynamic) {
                long extra = static_cast<long>(outcome.cycles) - state.config.n;
                static_low = std::min(static_low, extra);
                static_high = std::max(static_high, extra);
            }

            auto fail = [&](const std::string &what) {
                std::printf("FAIL seed %llu round %d (%s) frame %d port %d n %d: %s\n",
                            static_cast<unsigned long long>(seed), round, scenario.name, frame, port,
                            state.config.n, what.c_str());
                ++bench.errors;
            };

            if (outcome.records.size() != expected.grants.size())
                fail("record count " + std::to_string(outcome.records.size()) + " expected " +
                     std::to_string(expected.grants.size()));
            size_t common = std::min(outcome.records.size(), expected.grants.size());
            for (size_t i = 0; i < common; ++i) {
                const Record &got = outcome.records[i];
                const dba::Grant &want = expected.grants[i];
                if (got.slot != want.slot || got.alloc_id != want.alloc_id || got.size != want.size ||
                    got.burst_profile != want.burst_profile || got.report_request != want.report_request ||
                    got.poll != want.poll || got.first_of_onu != want.first_of_onu) {
                    fail("record " + std::to_string(i) + " slot " + std::to_string(got.slot) + "/" +
                         std::to_string(want.slot) + " size " + std::to_string(got.size) + "/" +
                         std::to_string(want.size) + " poll " + std::to_string(got.poll) + "/" +
                         std::to_string(want.poll) + " first " + std::to_string(got.first_of_onu) + "/" +
                         std::to_string(want.first_of_onu));
                    break;
                }
            }
            if (outcome.count != expected.grants.size()) fail("done record count");
            if (outcome.end != expected.end || outcome.idle != expected.idle)
                fail("end " + std::to_string(outcome.end) + "/" + std::to_string(expected.end) + " idle " +
                     std::to_string(outcome.idle) + "/" + std::to_string(expected.idle));
            uint32_t granted = 0;
            for (const auto &grant : expected.grants) granted += grant.size;
            if (outcome.granted != granted) fail("granted sum");
            if (outcome.credit_words != expected.latency_bound.credit_words ||
                outcome.shortfalls != expected.latency_bound.shortfalls)
                fail("class sums " + std::to_string(outcome.credit_words) + "/" +
                     std::to_string(expected.latency_bound.credit_words) + " words, " +
                     std::to_string(outcome.shortfalls) + "/" + std::to_string(expected.latency_bound.shortfalls) +
                     " shortfalls");
            class_slots += static_cast<int>(std::count_if(state.sla.begin(), state.sla.begin() + state.config.n,
                                                          [](const dba::SlaWord &sla) { return sla.lb; }));
            class_credit += expected.latency_bound.credit_words;
            class_shortfalls += expected.latency_bound.shortfalls;
            if (outcome.rotating_start != expected_state.rotating_start)
                fail("rotating start " + std::to_string(outcome.rotating_start) + " expected " +
                     std::to_string(expected_state.rotating_start));
            for (int s = 0; s < 512; ++s) {
                uint64_t want = s < state.config.n ? dba::pack_context(expected_state.context[s])
                                                   : dba::pack_context(state.context[s]);
                if (bench.tables.context[port * 512 + s] != want) {
                    fail("context of slot " + std::to_string(s));
                    break;
                }
            }
            for (int s = 0; s < 512; ++s) expected_state.id[s].valid = state.id[s].valid;
            state = expected_state;
        }
        if (bench.errors > 20) break;
    }

    std::printf("computations %d (%d static), records %d (%d with g2, %d with g3, %d polls)\n", computations,
                statics, records, with_g2, with_g3, polls);
    std::printf("latency-bound slots swept %ld, words from credit %ld, shortfalls %ld\n", class_slots, class_credit,
                class_shortfalls);
    if (ideal_slots)
        std::printf("dynamic computations without stalls: %.3f cycles per slot over %llu slots\n",
                    static_cast<double>(ideal_cycles) / static_cast<double>(ideal_slots),
                    static_cast<unsigned long long>(ideal_slots));
    std::printf("cycles beyond 3n per dynamic computation %ld to %ld, beyond n per static sweep %ld to %ld\n",
                overhead_low, overhead_high, static_low, static_high);
    std::printf("%d passed, %d failed\n", bench.errors == 0 ? computations : 0, bench.errors == 0 ? 0 : 1);
    return bench.errors == 0 ? 0 : 1;
}
