#include <algorithm>
#include <array>
#include <cinttypes>
#include <map>
#include <memory>
#include <tuple>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

constexpr uint32_t kRateMask = (1u << 18) - 1;
constexpr uint32_t kDemandMask = (1u << 24) - 1;
constexpr uint32_t kBucketMask = (1u << 20) - 1;
constexpr uint32_t kDepthUnit = 64;
constexpr uint16_t kEccCorrected = 0x0011;

// The banks store the written bits of a context word from bit 0 up in the order of the word, so
// the bucket (word bits 63:44) follows the fractions, poll age and last grant from stored bit 30.
// Only its 14 low bits are certain to be stored, because the engine never writes a bucket above
// 16,320. The test reads the stored word back and stops before it inverts anything if that does
// not hold.
constexpr int kStoredBucket = 30;
constexpr uint32_t kStoredBucketMask = (1u << 14) - 1;

double us(Time time) { return static_cast<double>(time) / kUs; }

// whole-word rates of one computation of a slot, from its SLA word and the context before it
struct SlotRates {
    uint32_t fixed = 0;
    uint32_t assured = 0;
    uint32_t maximum = 0;
    uint32_t depth = 0;
    uint32_t bucket = 0;
    uint32_t credit = 0;
};

SlotRates slot_rates(const dba::SlaWord &sla, const dba::Context &context, bool dynamic) {
    SlotRates rates;
    rates.fixed = ((sla.f & kRateMask) + (context.frac_f & 3u)) >> 2;
    rates.assured = ((sla.a & kRateMask) + (context.frac_a & 3u)) >> 2;
    rates.maximum = ((sla.m & kRateMask) + (context.frac_m & 3u)) >> 2;
    if (sla.lb) {
        rates.depth = kDepthUnit * sla.w;
        rates.bucket = std::min(context.bucket & kBucketMask, rates.depth);
    }
    rates.credit = rates.assured + (sla.lb && dynamic ? rates.bucket : 0);
    return rates;
}

uint32_t bucket_of(uint64_t context_word) { return static_cast<uint32_t>(context_word >> 44) & kBucketMask; }

// words of the capacity that the provisioning rule of the allocation chapter counts (section
// Latency-bound guarantee); a class slot with F below 4 breaks the rule whatever the sum
struct RuleSum {
    uint64_t words = 0;
    int class_slots = 0;
    int slow_class_slots = 0;
};

RuleSum rule_sum(const dba::PortState &state) {
    RuleSum sum;
    uint32_t n = std::min<uint32_t>(state.config.n, dba::kSlots);
    uint64_t onus = 0;
    bool onu_valid = false;
    for (uint32_t s = 0; s < n; ++s) {
        if (s == 0 || state.id[s].first) {
            onus += onu_valid ? 1 : 0;
            onu_valid = false;
        }
        if (!state.id[s].valid)
            continue;
        onu_valid = true;
        const dba::SlaWord &sla = state.sla[s];
        sum.words += ((sla.f & kRateMask) + 3) / 4 + ((sla.a & kRateMask) + 3) / 4;
        if (sla.lb) {
            sum.words += kDepthUnit * sla.w;
            ++sum.class_slots;
            if ((sla.f & kRateMask) < 4)
                ++sum.slow_class_slots;
        }
        if (state.config.poll_interval != 0 && ((sla.f & kRateMask) < 4 || (sla.m & kRateMask) < 4))
            sum.words += state.config.poll_words;
    }
    onus += onu_valid ? 1 : 0;
    sum.words += uint64_t{state.config.overhead} * onus;
    return sum;
}

// ports of the mask that hold the class, each of which must be within the rule
uint32_t class_ports(Bench &bench, uint32_t mask) {
    Log &log = Log::get();
    uint32_t ports = 0;
    for (int port = 0; port < dba::kPorts; ++port) {
        if (!((mask >> port) & 1))
            continue;
        // the registers of the case, which the first computation applies
        dba::PortState state = bench.board->state(port);
        state.config = bench.setup.ports[port].config;
        RuleSum sum = rule_sum(state);
        const dba::PortConfig &config = state.config;
        if (sum.class_slots == 0)
            continue;
        if (sum.words > config.capacity || sum.slow_class_slots > 0)
            log.error("port %d: the rule counts %" PRIu64 " words of a capacity of %u with %d class slots below "
                      "F = 4, so the case breaks the provisioning rule", port, sum.words, config.capacity,
                      sum.slow_class_slots);
        else
            log.info("port %d: %d class slots, the rule counts %" PRIu64 " of %u words", port, sum.class_slots,
                     sum.words, config.capacity);
        ports |= 1u << port;
    }
    if (ports == 0)
        log.error("no port of the case holds a slot of the latency-bound class");
    return ports;
}

}

// Pass 1 of a port within the rule grants every slot its whole want, so every record of a
// dynamic map carries at least min(F_int + min(d, credit), M_int), or the polling grant, and never
// more than M_int unless polled. For a class slot whose report asked d ≤ credit words with
// F_int + d ≤ M_int, that is the figure: all of d in the map of frame N + 2. Its grant is then
// timed at the MAC pins from the report's first bit to the start of the grant.
struct SlotExpect {
    int slot = 0;
    uint32_t want = 0;
    uint32_t upper = 0;
    uint32_t demand = 0;
    uint32_t fixed = 0;
    uint32_t assured = 0;
    uint32_t credit = 0;
    bool figure = false;
    bool sent_known = false;
    Time sent = 0;
};

struct Timing {
    int slot = 0;
    uint32_t window = 0;
    Time sent = 0;
    uint16_t start = 0;
    uint16_t size = 0;
    uint16_t alloc = 0;
};

struct SlotTally {
    uint64_t figures = 0;
    uint64_t bursts = 0;      // figures with d above A_int, so the bucket was drawn
    uint64_t to_time = 0;     // figures whose report was seen at the MAC
    uint64_t timed = 0;
};

struct ClassWatch {
    Bench *bench = nullptr;
    uint32_t ports = 0;
    std::map<std::pair<int, uint32_t>, std::vector<SlotExpect>> expected;
    std::array<std::map<std::pair<uint32_t, int>, Time>, dba::kPorts> sent;
    std::array<std::pair<bool, uint32_t>, dba::kPorts> pruned{};
    std::array<std::map<uint32_t, std::pair<Time, bool>>, dba::kPorts> boundaries;
    std::map<std::pair<int, uint32_t>, std::vector<Timing>> timings;
    std::map<std::pair<int, int>, SlotTally> tallies;
    uint64_t rate_checks = 0;
    uint64_t figure_checks = 0;
    uint64_t burst_checks = 0;
    uint64_t timed = 0;
    double worst_frames = 0;
    double worst_us = 0;
    int worst_port = -1;
    int worst_slot = 0;
    uint32_t worst_alloc = 0;
    uint32_t worst_window = 0;
    double limit_frames = 3.0;

    void compute(int port, uint32_t frame, dba::Mode mode, const dba::PortState &before,
                 const std::array<dba::Report, dba::kSlots> &reports) {
        if (!((ports >> port) & 1) || mode != dba::Mode::dynamic || before.config.static_mode)
            return;
        std::vector<SlotExpect> list;
        uint32_t n = std::min<uint32_t>(before.config.n, dba::kSlots);
        for (uint32_t s = 0; s < n; ++s) {
            if (!before.id[s].valid)
                continue;
            const dba::SlaWord &sla = before.sla[s];
            SlotRates rates = slot_rates(sla, before.context[s], true);
            uint32_t demand = reports[s].present ? reports[s].demand & kDemandMask : 0;
            SlotExpect expect;
            expect.slot = static_cast<int>(s);
            expect.demand = demand;
            expect.fixed = rates.fixed;
            expect.assured = rates.assured;
            expect.credit = rates.credit;
            expect.want = std::min(rates.fixed + std::min(demand, rates.credit), rates.maximum);
            expect.upper = rates.maximum;
            if (expect.want == 0 && before.config.poll_interval != 0 &&
                before.context[s].poll_age >= before.config.poll_interval) {
                expect.want = before.config.poll_words;
                expect.upper = std::max<uint32_t>(rates.maximum, before.config.poll_words);
            }
            expect.figure = sla.lb && reports[s].present && demand > 0 && demand <= rates.credit &&
                            rates.fixed + demand <= rates.maximum;
            auto found = sent[port].find({frame - 2, static_cast<int>(s)});
            if (found != sent[port].end()) {
                expect.sent_known = true;
                expect.sent = found->second;
            }
            list.push_back(expect);
        }
        expected[{port, frame}] = std::move(list);
    }

    void checked(int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        Log &log = Log::get();
        auto found = expected.find({port, frame});
        if (found == expected.end())
            return;
        std::map<int, dba::Grant> records;
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            records[grant.slot] = grant;
        }
        for (const SlotExpect &expect : found->second) {
            auto record = records.find(expect.slot);
            uint32_t size = record == records.end() ? 0 : record->second.size;
            ++rate_checks;
            if (size < expect.want)
                log.error("port %d frame %u slot %d: %u words granted, pass 1 within the rule gives %u (F_int %u, "
                          "demand %u, credit %u)", port, frame, expect.slot, size, expect.want, expect.fixed,
                          expect.demand, expect.credit);
            if (size > expect.upper)
                log.error("port %d frame %u slot %d: %u words granted above M_int %u", port, frame, expect.slot, size,
                          expect.upper);
            if (!expect.figure)
                continue;
            ++figure_checks;
            SlotTally &tally = tallies[{port, expect.slot}];
            ++tally.figures;
            if (expect.demand > expect.assured) {
                ++tally.bursts;
                ++burst_checks;
            }
            // a report sent before the watch began, or into a window whose boundary the watch did
            // not see, is not timed
            if (expect.sent_known && record != records.end() && boundaries[port].count(frame - 2)) {
                timings[{port, frame}].push_back(Timing{expect.slot, frame - 2, expect.sent, record->second.start,
                                                        record->second.size, record->second.alloc_id});
                ++tally.to_time;
            } else if (boundaries[port].count(frame - 2))
                log.error("port %d frame %u slot %d: the report of window %u is not timed at the pins", port, frame,
                          expect.slot, frame - 2);
        }
        expected.erase(found);
    }

    // old windows are dropped once per window, because a full-size port sends 512 reports in each
    void reported(int port, uint32_t window, int slot, Time when) {
        sent[port][{window, slot}] = when;
        if (pruned[port].first && pruned[port].second == window)
            return;
        pruned[port] = {true, window};
        std::erase_if(sent[port], [window](const auto &entry) { return frames_after(window, entry.first.first) > 8; });
    }

    // at boundary N + 3 the grant of frame N + 2 has started and ended at the MAC
    void boundary(const Boundary &event) {
        Log &log = Log::get();
        int port = 4 * event.link + event.local_port;
        auto &times = boundaries[port];
        times[event.frame] = {event.time, event.map_found};
        std::erase_if(times, [&event](const auto &entry) { return frames_after(event.frame, entry.first) > 8; });
        auto found = timings.find({port, event.frame - 1});
        if (found == timings.end())
            return;
        auto start_of_map = times.find(event.frame - 1);
        auto window_open = times.find(event.frame - 3);
        if (start_of_map == times.end() || window_open == times.end() || !start_of_map->second.second) {
            log.error("port %d: the map of frame %u was not applied at its boundary, so its grants are not timed",
                      port, event.frame - 1);
            timings.erase(found);
            return;
        }
        const Time frame_start = start_of_map->second.first;
        const Time frame_length = event.time - frame_start;
        const double word = static_cast<double>(frame_length) /
                            std::max<uint32_t>(bench->setup.ports[port].config.capacity, 1);
        for (const Timing &timing : found->second) {
            Time start = frame_start + static_cast<Time>(timing.start * word);
            Time end = frame_start + static_cast<Time>((timing.start + timing.size) * word);
            if (timing.sent < window_open->second.first)
                log.error("port %d slot %d: report of window %u sent at %.3f us, before its boundary at %.3f us", port,
                          timing.slot, timing.window, us(timing.sent), us(window_open->second.first));
            if (end > event.time)
                log.error("port %d slot %d: grant of frame %u ends at %.3f us, after the boundary of frame %u at "
                          "%.3f us", port, timing.slot, event.frame - 1, us(end), event.frame, us(event.time));
            double frames = static_cast<double>(start - timing.sent) / static_cast<double>(frame_length);
            if (start <= timing.sent || frames >= limit_frames)
                log.error("port %d slot %d: grant of frame %u starts %.3f us after the report of window %u left the "
                          "MAC pins, %.3f frames, the figure is below %g frames", port, timing.slot,
                          event.frame - 1, us(start - timing.sent), timing.window, frames, limit_frames);
            if (frames > worst_frames) {
                worst_frames = frames;
                worst_us = us(start - timing.sent);
                worst_port = port;
                worst_slot = timing.slot;
                worst_alloc = timing.alloc;
                worst_window = timing.window;
            }
            ++timed;
            ++tallies[{port, timing.slot}].timed;
        }
        timings.erase(found);
    }

    // every class slot of the watched ports must have been checked by the figure, and at least
    // bursts of its slots drawn on the bucket
    void finish(uint64_t least_figures, uint64_t least_bursts) const {
        Log &log = Log::get();

        // grants of the last maps are timed only at boundary N + 3, after the run
        std::map<std::pair<int, int>, uint64_t> due;
        for (const auto &[key, list] : timings)
            for (const Timing &timing : list)
                ++due[{key.first, timing.slot}];
        for (int port = 0; port < dba::kPorts; ++port) {
            if (!((ports >> port) & 1))
                continue;
            const dba::PortState &state = bench->board->state(port);
            for (int s = 0; s < std::min<int>(state.config.n, dba::kSlots); ++s) {
                if (!state.id[s].valid || !state.sla[s].lb)
                    continue;
                auto found = tallies.find({port, s});
                SlotTally tally = found == tallies.end() ? SlotTally{} : found->second;
                auto pending = due.find({port, s});
                uint64_t after_run = pending == due.end() ? 0 : pending->second;
                if (tally.figures < least_figures || tally.bursts < least_bursts ||
                    tally.timed + after_run != tally.to_time)
                    log.error("port %d slot %d: %" PRIu64 " reports within credit checked, %" PRIu64 " of them "
                              "above A_int, %" PRIu64 " of %" PRIu64 " timed and %" PRIu64 " due after the run; at "
                              "least %" PRIu64 " and %" PRIu64 " wanted", port, s, tally.figures, tally.bursts,
                              tally.timed, tally.to_time, after_run, least_figures, least_bursts);
            }
        }
        log.note("%" PRIu64 " grants checked against pass 1, %" PRIu64 " class reports within credit (%" PRIu64
                 " above A_int), %" PRIu64 " timed at the pins, the longest %.3f us (%.3f frames) from the report to "
                 "its grant, Alloc-ID %u of port %d slot %d in window %u; the figure is below %g frames (%.1f us "
                 "nominal)", rate_checks, figure_checks, burst_checks, timed, worst_us, worst_frames, worst_alloc,
                 worst_port, worst_slot, worst_window, limit_frames, limit_frames * bench->setup.frame_us);
        if (rate_checks == 0 || figure_checks == 0)
            log.error("no grant of a class slot was checked against the figure");
        else if (timed == 0)
            log.error("no grant of a class slot was timed at the pins");
    }
};

// the watch on every port of the mask that holds the class, from the next computation on
std::shared_ptr<ClassWatch> watch_class(Bench &bench, uint32_t mask) {
    auto watch = std::make_shared<ClassWatch>();
    watch->bench = &bench;
    watch->ports = class_ports(bench, mask);
    watch->limit_frames = bench.options.number("figure_frames", 3.0);
    ClassWatch *raw = watch.get();
    bench.board->on_compute = [raw](int port, uint32_t frame, dba::Mode mode, const dba::PortState &before,
                                    const std::array<dba::Report, dba::kSlots> &reports) {
        raw->compute(port, frame, mode, before, reports);
    };
    bench.board->on_checked = [raw](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        raw->checked(port, frame, payloads);
    };
    for (auto &mac : bench.macs) {
        int link = mac->link;
        auto previous = mac->on_boundary;
        mac->on_boundary = [raw, previous](const Boundary &event) {
            previous(event);
            raw->boundary(event);
        };
        mac->on_report = [raw, link](int q, uint32_t window, uint16_t slot, uint32_t, Time when) {
            raw->reported(4 * link + q, window, slot, when);
        };
    }
    return watch;
}

void unwatch(Bench &bench) {
    bench.board->on_compute = nullptr;
    bench.board->on_checked = nullptr;
}

void finish_watch(const ClassWatch &watch, uint64_t least_figures, uint64_t least_bursts) {
    watch.finish(least_figures, least_bursts);
}

namespace {

double frame_phase(Bench &bench, int port) {
    Time to_next = bench.macs[port / 4]->next_boundary_estimate(port % 4) - bench.kernel.now();
    return 1.0 - static_cast<double>(to_next) / static_cast<double>(bench.frame());
}

Task<void> quiet_part(Bench &bench, int port) {
    double phase = frame_phase(bench, port);
    if (phase < 0.35 || phase > 0.6)
        co_await bench.kernel.until(bench.mid_frame(port, 0.35));
}

Task<void> until_frame_of(Bench &bench, int port, uint32_t frame) {
    const Mac &mac = *bench.macs[port / 4];
    while (frames_after(frame, mac.current_frame(port % 4)) > 0)
        co_await bench.kernel.delay(kUs / 10);
}

// LB_CREDIT_WORDS and LB_SHORTFALLS of a port, read in the quiet part of its frame, with the
// model's totals over the same computations
struct ClassCounts {
    uint32_t credit_words = 0;
    uint32_t shortfalls = 0;
    uint32_t model_credit_words = 0;
    uint32_t model_shortfalls = 0;
    bool read = false;
};

Task<ClassCounts> class_counts(Bench &bench, int port) {
    Scoreboard &board = *bench.board;
    for (int attempt = 0; attempt < 3; ++attempt) {
        co_await quiet_part(bench, port);
        uint64_t before = board.maps_checked(port);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(port) + reg::kLbCreditWords, 2);
        if (board.maps_checked(port) == before) {
            const dba::LatencyBoundCounts &totals = board.state(port).latency_bound_totals;
            co_return ClassCounts{values[0], values[1], totals.credit_words, totals.shortfalls, true};
        }
    }
    Log::get().error("port %d: a map reached the MAC during every read of its class counters", port);
    co_return ClassCounts{};
}

// both counters must move with the model's totals, and by something
void check_counts(int port, const ClassCounts &first, const ClassCounts &last, bool want_shortfall) {
    Log &log = Log::get();
    if (!first.read || !last.read)
        return;
    uint32_t credit = last.credit_words - first.credit_words;
    uint32_t shortfalls = last.shortfalls - first.shortfalls;
    uint32_t model_credit = last.model_credit_words - first.model_credit_words;
    uint32_t model_shortfalls = last.model_shortfalls - first.model_shortfalls;
    log.note("port %d: LB_CREDIT_WORDS +%u and LB_SHORTFALLS +%u, the model +%u and +%u", port, credit, shortfalls,
             model_credit, model_shortfalls);
    if (credit != model_credit)
        log.error("port %d: LB_CREDIT_WORDS moved by %u, the model's a_used by %u", port, credit, model_credit);
    if (shortfalls != model_shortfalls)
        log.error("port %d: LB_SHORTFALLS moved by %u, the model counts %u class slots left with unmet demand", port, shortfalls,
                  model_shortfalls);
    if (model_credit == 0)
        log.error("port %d: no word was drawn from credit between the counter reads, so LB_CREDIT_WORDS shows "
                  "nothing", port);
    if (want_shortfall && model_shortfalls == 0)
        log.error("port %d: no class slot went over its credit between the counter reads, so LB_SHORTFALLS shows "
                  "nothing", port);
}

// a context word read through the host in the quiet part of the port's frame, against the model
struct ContextRead {
    bool compared = false;
    uint64_t word = 0;
    uint64_t maps = 0;
};

Task<ContextRead> quiet_context(Bench &bench, int port, int slot) {
    Log &log = Log::get();
    Scoreboard &board = *bench.board;
    for (int attempt = 0; attempt < 3; ++attempt) {
        co_await quiet_part(bench, port);
        uint64_t before = board.maps_checked(port);
        QspiHost::TableResult word =
            co_await bench.host->table_read(reg::kTableContext, static_cast<uint32_t>(dba::kSlots * port + slot));
        if (board.maps_checked(port) != before)
            continue;
        uint64_t expected = dba::pack_context(board.state(port).context[slot]);
        if (word.timed_out || word.error || word.data != expected)
            log.error("port %d slot %d: context reads %s%s0x%016" PRIx64 " (bucket %u), the model 0x%016" PRIx64
                      " (bucket %u)", port, slot, word.timed_out ? "timed out " : "", word.error ? "error " : "",
                      word.data, bucket_of(word.data), expected, bucket_of(expected));
        co_return ContextRead{true, word.data, before};
    }
    log.error("port %d slot %d: a map reached the MAC during every read of the context", port, slot);
    co_return ContextRead{};
}

// Every port holds three class slots within the provisioning rule, with bursty traffic. Every
// grant of every dynamic map is checked against pass 1 under the rule, and the grant of every
// class report within credit is timed at the pins: from the report's first bit at the MAC to the
// start of its grant in the map of frame N + 2, from that map's boundary and the port's word time.
Task<void> lb_latency_at_pins(Bench &bench) {
    co_await bench.start();
    auto watch = watch_class(bench, 0xFFF);
    co_await bench.frames(bench.setup.frames);
    unwatch(bench);
    watch->finish(static_cast<uint64_t>(bench.options.number("least_figures", 3)),
                  static_cast<uint64_t>(bench.options.number("least_bursts", 1)));
    co_await check_registers(bench, true);
}

// Fixed, assured, non-assured, best effort and class slots share each port for many frames. Each
// assured rate and maximum is checked in every map as pass 1 under the rule gives it, and over the
// whole run the sum of each slot's grants must stay within its maximum and reach its fixed rate,
// and its assured rate while it reports more.
Task<void> lb_four_classes_one_port(Bench &bench) {
    Log &log = Log::get();
    const int port = static_cast<int>(bench.options.number("port", 5));
    co_await bench.start();
    auto watch = watch_class(bench, 0xFFF);

    // grants and the rates of each map of the port, summed per slot
    struct Sums {
        uint64_t granted = 0;
        uint64_t fixed = 0;
        uint64_t assured_owed = 0;
        uint64_t assured_granted = 0;
        uint64_t quarter_maximum = 0;
        uint64_t maps = 0;
    };
    auto sums = std::make_shared<std::array<Sums, dba::kSlots>>();
    auto before = std::make_shared<std::map<uint32_t, std::pair<dba::PortState, std::array<dba::Report, dba::kSlots>>>>();
    ClassWatch *raw = watch.get();
    auto compute = bench.board->on_compute;
    bench.board->on_compute = [compute, before, port](int p, uint32_t frame, dba::Mode mode,
                                                      const dba::PortState &state,
                                                      const std::array<dba::Report, dba::kSlots> &reports) {
        compute(p, frame, mode, state, reports);
        if (p == port && mode == dba::Mode::dynamic)
            (*before)[frame] = {state, reports};
    };
    bench.board->on_checked = [raw, sums, before, port](int p, uint32_t frame, const std::vector<uint64_t> &payloads) {
        raw->checked(p, frame, payloads);
        if (p != port)
            return;
        auto found = before->find(frame);
        if (found == before->end())
            return;
        const auto &[state, reports] = found->second;
        std::array<uint32_t, dba::kSlots> size{};
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            size[grant.slot] = grant.size;
        }
        for (int s = 0; s < std::min<int>(state.config.n, dba::kSlots); ++s) {
            if (!state.id[s].valid)
                continue;
            SlotRates rates = slot_rates(state.sla[s], state.context[s], true);
            uint32_t demand = reports[s].present ? reports[s].demand & kDemandMask : 0;
            Sums &sum = (*sums)[s];
            sum.granted += size[s];
            sum.fixed += rates.fixed;
            sum.quarter_maximum += state.sla[s].m & kRateMask;
            if (demand >= rates.assured) {
                sum.assured_owed += rates.assured;
                sum.assured_granted += std::min<uint32_t>(size[s] > rates.fixed ? size[s] - rates.fixed : 0,
                                                          rates.assured);
            }
            ++sum.maps;
        }
        before->erase(found);
    };

    co_await bench.frames(bench.setup.frames);
    unwatch(bench);
    watch->finish(static_cast<uint64_t>(bench.options.number("least_figures", 3)),
                  static_cast<uint64_t>(bench.options.number("least_bursts", 1)));

    const dba::PortState &state = bench.board->state(port);
    int classes = 0;
    for (int s = 0; s < std::min<int>(state.config.n, dba::kSlots); ++s) {
        if (!state.id[s].valid)
            continue;
        const Sums &sum = (*sums)[s];
        const dba::SlaWord &sla = state.sla[s];
        const char *kind = sla.lb ? "class" : sla.na && sla.w ? "non-assured" : sla.a ? "assured" :
                           (sla.m & kRateMask) > (sla.f & kRateMask) ? "best effort" : "fixed";
        log.note("port %d slot %d (%s): %" PRIu64 " words over %" PRIu64 " maps, fixed %" PRIu64 ", assured %" PRIu64
                 " of %" PRIu64 " owed, maximum %" PRIu64 " words", port, s, kind, sum.granted, sum.maps, sum.fixed,
                 sum.assured_granted, sum.assured_owed, (sum.quarter_maximum + 3) / 4);
        if (sum.maps < 10)
            log.error("port %d slot %d: only %" PRIu64 " dynamic maps checked", port, s, sum.maps);
        if (sum.granted < sum.fixed || sum.assured_granted != sum.assured_owed || 4 * sum.granted > sum.quarter_maximum + 3)
            log.error("port %d slot %d (%s): %" PRIu64 " words granted, fixed %" PRIu64 ", assured %" PRIu64 " of %" PRIu64
                      " owed, maximum %" PRIu64 " quarter words", port, s, kind, sum.granted, sum.fixed,
                      sum.assured_granted, sum.assured_owed, sum.quarter_maximum);
        classes |= sla.lb ? 16 : sla.na && sla.w ? 4 : sla.a ? 2 : (sla.m & kRateMask) > (sla.f & kRateMask) ? 8 : 1;
    }
    if (classes != 31)
        log.error("port %d does not hold every class: fixed, assured, non-assured, best effort and latency-bound "
                  "(mask 0x%x)", port, classes);
    co_await check_registers(bench, true);
}

// A class slot of port 0 is silent for its first frames, so its bucket fills by A_int each
// computation up to its depth, and then takes bursts larger than its credit, which drain it. The
// context word is read through the host in the quiet part of every frame and compared with the
// model, and LB_CREDIT_WORDS and LB_SHORTFALLS of every class port are checked against the model's
// counts over the run.
Task<void> lb_bucket_fill_drain(Bench &bench) {
    Log &log = Log::get();
    const int port = static_cast<int>(bench.options.number("port", 0));
    const int slot = static_cast<int>(bench.options.number("slot", 4));
    co_await bench.start();
    auto watch = watch_class(bench, 0xFFF);
    const dba::SlaWord sla = bench.board->state(port).sla[slot];
    const uint32_t depth = kDepthUnit * sla.w;
    if (!sla.lb || depth == 0 || (sla.a & 3) != 0 || sla.a == 0)
        log.error("port %d slot %d must be a class slot with a depth and an assured rate of whole words", port, slot);
    const uint32_t refill = sla.a >> 2;

    std::array<ClassCounts, dba::kPorts> first{};
    for (int p = 0; p < dba::kPorts; ++p)
        if ((watch->ports >> p) & 1)
            first[p] = co_await class_counts(bench, p);

    bool full = false, drained = false, filled_by_rate = false;
    uint32_t last_bucket = 0;
    uint64_t last_maps = 0;
    bool have_last = false;
    for (int frame = 0; frame < bench.setup.frames; ++frame) {
        ContextRead read = co_await quiet_context(bench, port, slot);
        co_await bench.frames(0.5);
        if (!read.compared)
            continue;
        uint32_t bucket = bucket_of(read.word);
        log.info("port %d slot %d: bucket %u of %u", port, slot, bucket, depth);
        if (bucket > depth)
            log.error("port %d slot %d: bucket %u written above the depth %u", port, slot, bucket, depth);
        if (have_last && read.maps == last_maps + 1 && !full && bucket == std::min(last_bucket + refill, depth) &&
            bucket > last_bucket)
            filled_by_rate = true;
        if (bucket == depth)
            full = true;
        if (full && bucket < last_bucket)
            drained = true;
        last_bucket = bucket;
        last_maps = read.maps;
        have_last = true;
    }
    if (!filled_by_rate || !full || !drained)
        log.error("port %d slot %d: the bucket %s by A_int = %u a computation, %s its depth %u and %s by a burst",
                  port, slot, filled_by_rate ? "rose" : "never rose", refill, full ? "reached" : "never reached",
                  depth, drained ? "was drawn down" : "was never drawn down");

    for (int p = 0; p < dba::kPorts; ++p)
        if ((watch->ports >> p) & 1)
            check_counts(p, first[p], co_await class_counts(bench, p), p == port);
    unwatch(bench);
    // slot 4 of port 0 is silent or bursts above its credit, so no slot is owed a figure here
    watch->finish(0, 0);
    co_await check_registers(bench, true);
}

// The clock of link 1 stops for four frames in mid-frame. The static maps after the loss hold each
// class bucket at its clamped value, which the host reads back during the loss, the ports rejoin
// within ten frames of the relock, and the maps of links 0 and 2 equal those of a run without the
// loss (+digest_in).
Task<void> lb_link_loss_rejoin(Bench &bench) {
    Log &log = Log::get();
    const int link = 1;
    const int port = 4 * link + static_cast<int>(bench.options.number("local_port", 1));
    const int slot = static_cast<int>(bench.options.number("slot", 4));
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.options.flag("no_loss")) {
        co_await bench.frames(bench.options.number("loss_frames", 4) + bench.setup.frames);
        co_await check_registers(bench, true);
        co_return;
    }

    // the bucket that the computation before the loss wrote, which every static one holds
    auto held = std::make_shared<std::pair<bool, uint32_t>>(false, 0);
    bench.board->on_compute = [held, port, slot](int p, uint32_t, dba::Mode mode, const dba::PortState &before,
                                                 const std::array<dba::Report, dba::kSlots> &) {
        if (p == port && mode != dba::Mode::dynamic && !held->first)
            *held = {true, std::min(before.context[slot].bucket & kBucketMask, kDepthUnit * before.sla[slot].w)};
    };
    ContextRead before = co_await quiet_context(bench, port, slot);
    co_await bench.kernel.until(bench.mid_frame(port, 0.7));
    bench.board->loss_begin(link);
    bench.macs[link]->stop_clock(true);

    // two reads during the loss, each after static computations
    uint64_t static_before = bench.macs[link]->counters.static_frames;
    for (int k = 0; k < 2; ++k) {
        co_await bench.frames(1.5);
        ContextRead during = co_await quiet_context(bench, port, slot);
        if (!held->first)
            log.error("port %d: no static computation in the first %d frames of the loss", port, 2 * k + 2);
        else if (during.compared && bucket_of(during.word) != held->second)
            log.error("port %d slot %d: bucket %u during the loss, %u written before it, static computations hold it",
                      port, slot, bucket_of(during.word), held->second);
    }
    bench.board->on_compute = nullptr;
    if (held->first && held->second == 0)
        log.error("port %d slot %d: bucket 0 at the loss, so holding it shows nothing", port, slot);
    if (bench.macs[link]->counters.static_frames == static_before)
        log.error("the MAC of link %d applied no static map during the loss", link);
    co_await bench.kernel.until(bench.mid_frame(port, 0.4));
    bench.macs[link]->stop_clock(false);

    co_await bench.frames(bench.setup.frames);
    ContextRead after = co_await quiet_context(bench, port, slot);
    log.note("port %d slot %d: bucket %u read before the loss, %u held during it, %u after the rejoin", port, slot,
             bucket_of(before.word), held->second, bucket_of(after.word));
    co_await check_registers(bench, false);
}

// Port 0 sweeps 512 class slots, each granted its fixed word with no demand, so every
// computation adds A_int = 1 to every bucket. An engine reset in pass 3 of a dynamic computation
// must leave each context, bucket included, as before or after that computation, the written ones
// a prefix of the sweep, and every later map must match the model from those contexts.
Task<void> lb_engine_reset_mid_pass(Bench &bench) {
    Log &log = Log::get();
    const int port = 0;
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    const auto n = static_cast<int>(bench.setup.ports[port].config.n);
    std::array<uint32_t, dba::kPorts> mode_control{};
    for (int p = 0; p < dba::kPorts; ++p)
        mode_control[p] = bench.mode_control(p);

    co_await bench.start();
    class_ports(bench, 1u << port);
    co_await bench.frames(bench.options.number("fill_frames", 4));
    co_await quiet_part(bench, port);

    const Time boundary = mac.next_boundary_estimate(q);
    const uint32_t window = mac.current_frame(q);
    const Time cut = boundary + static_cast<Time>(bench.options.number("pass3_cut_us", 15.5) * kUs);
    co_await bench.kernel.until(boundary + kUs / 5);
    for (auto &each : bench.macs)
        each->hold_markers(true);
    ContextPair pass = computation_contexts(bench, port, mac.reports(q, window), dba::Mode::dynamic);
    int buckets = 0;
    for (int s = 0; s < n; ++s)
        buckets += pass.after[s].bucket != pass.before[s].bucket ? 1 : 0;
    if (buckets != n)
        log.error("port %d: the cut computation moves %d of %d buckets, every one expected", port, buckets, n);
    co_await engine_reset(bench, cut);

    int written = co_await cut_contexts(bench, port, pass);
    if (written == 0 || written == n)
        log.error("port %d: %d of %d contexts written back, so the reset did not cut the computation", port, written,
                  n);
    else if (written > 0)
        log.note("port %d: the reset cut the computation after %d of %d write-backs, from slot %d, buckets %u and %u "
                 "on either side", port, written, n, pass.order.front(), pass.after[pass.order.front()].bucket,
                 pass.before[pass.order.back()].bucket);

    co_await resume_after_reset(bench, mode_control);
    co_await bench.frames(bench.setup.frames);

    RegisterExpect expect;
    expect.reporting_ports = 0xFFFu;
    co_await check_registers(bench, false, -1, expect);
}

// SLA words of class slots rewritten through the host while maps flow, each batch checked by the
// scoreboard against the model from the computation that applies it: A raised, a slot leaving the
// class (its bucket written 0) and joining it again (from bucket 0), a depth lowered below the
// stored bucket, and a batch committed during its port's 512-slot computation, whose map must keep
// the generation before it.
Task<void> lb_host_provisioning(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const int slot = static_cast<int>(bench.options.number("slot", 4));
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();
    auto watch = watch_class(bench, 0xFFF);
    auto generations = std::make_shared<std::map<uint32_t, uint16_t>>();
    auto checked = bench.board->on_checked;
    bench.board->on_checked = [checked, generations, port](int p, uint32_t frame,
                                                          const std::vector<uint64_t> &payloads) {
        checked(p, frame, payloads);
        if (p == port)
            (*generations)[frame] = dba::unpack_map_header(payloads.front()).generation;
    };
    co_await bench.frames(3);

    auto post_sla = [&](int p, int s, const dba::SlaWord &sla) -> Task<void> {
        PostedEntry entry;
        entry.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * p + s);
        entry.data = dba::pack_sla(sla);
        co_await host.post(entry);
    };
    auto applied = [&]() -> Task<void> {
        if (!co_await host.wait_posted_empty(3 * bench.frame()))
            log.error("port %d: a batch was not applied within three frames", port);
        co_await bench.frames(1);
    };

    // the bucket fills while the slot is silent
    dba::SlaWord sla = bench.board->state(port).sla[slot];
    ContextRead full = co_await quiet_context(bench, port, slot);
    uint32_t depth = kDepthUnit * sla.w;
    log.note("port %d slot %d: bucket %u of %u before the depth is lowered", port, slot, bucket_of(full.word), depth);
    if (bucket_of(full.word) <= kDepthUnit)
        log.error("port %d slot %d: bucket %u, not above the lowered depth of %u", port, slot, bucket_of(full.word),
                  kDepthUnit);

    // depth lowered below the stored bucket
    dba::SlaWord lowered = sla;
    lowered.w = 1;
    co_await post_sla(port, slot, lowered);
    co_await host.commit(port);
    co_await applied();
    ContextRead clamped = co_await quiet_context(bench, port, slot);
    if (clamped.compared && bucket_of(clamped.word) > kDepthUnit)
        log.error("port %d slot %d: bucket %u after the depth was lowered to %u", port, slot, bucket_of(clamped.word),
                  kDepthUnit);

    // assured rate raised, then the slot leaves the class and joins it again
    dba::SlaWord raised = lowered;
    raised.a += 64;
    raised.w = sla.w;
    co_await post_sla(port, slot, raised);
    co_await host.commit(port);
    co_await applied();
    co_await quiet_context(bench, port, slot);
    dba::SlaWord left = raised;
    left.lb = false;
    left.w = 0;
    co_await post_sla(port, slot, left);
    co_await host.commit(port);
    co_await applied();
    ContextRead outside = co_await quiet_context(bench, port, slot);
    if (outside.compared && bucket_of(outside.word) != 0)
        log.error("port %d slot %d: bucket %u after the slot left the class, 0 expected", port, slot,
                  bucket_of(outside.word));
    co_await post_sla(port, slot, raised);
    co_await host.commit(port);
    co_await applied();
    co_await quiet_context(bench, port, slot);

    // a batch committed during the port's computation takes effect with the computation after it
    for (int round = 0; round < 2; ++round) {
        dba::SlaWord changed = bench.board->state(port).sla[slot + 1];
        changed.a += 16;
        changed.w = static_cast<uint8_t>(changed.w == 2 ? 3 : 2);
        co_await post_sla(port, slot + 1, changed);
        uint32_t k = mac.current_frame(port % 4) + 1;
        co_await until_frame_of(bench, port, k);
        co_await bench.kernel.until(mac.last_boundary(port % 4) + 2 * kUs);
        uint16_t generation = generations->empty() ? 0 : generations->rbegin()->second;
        co_await host.commit(port);
        co_await applied();
        co_await bench.frames(1);
        auto during = generations->find(k + 1);
        auto next = generations->find(k + 2);
        if (during == generations->end() || next == generations->end())
            log.error("round %d: port %d has no map of frame %u or %u", round, port, k + 1, k + 2);
        else if (during->second != generation || next->second != ((generation + 1) & 0xFFFF))
            log.error("round %d: port %d maps of frames %u and %u carry generations %u and %u, the batch committed "
                      "during the computation of window %u must take effect in the next one (%u and %u)", round,
                      port, k + 1, k + 2, during->second, next->second, k - 1, generation, (generation + 1) & 0xFFFF);
    }
    co_await bench.frames(2);
    unwatch(bench);
    // slot 4 of port 0 is silent or bursts above its credit, so no slot is owed a figure here
    watch->finish(0, 0);
    co_await check_registers(bench, true);
}

// A single stored bit of a context word carrying a bucket is inverted between computations: the
// next computation corrects it, grants from the corrected bucket and writes it back whole. Then two
// stored bucket bits: the host read returns them as stored with error = 1, the next computation
// takes the slot as invalid and writes it the initial context, bucket 0, and ECC_UNCORRECT counts
// the host read and the two lane reads.
Task<void> lb_context_ecc(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = static_cast<int>(bench.options.number("port", 5));
    const int slot = static_cast<int>(bench.options.number("slot", 4));
    const uint32_t context = static_cast<uint32_t>(dba::kSlots * port + slot);
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();
    auto watch = watch_class(bench, 1u << port);
    co_await bench.frames(4);
    bench.top.context_probe_index = static_cast<uint16_t>(context);
    bench.kernel.touch();

    // Finds a frame in which the bucket is not 0 and checks where it is stored. The word is taken
    // from the model at the start of the quiet part, not read through the host, because a table
    // read takes nearly half of a 20 us frame and the read after the inversion must end before the
    // window closes. That read then compares every bit of the word with the model's.
    auto settle = [&](ContextRead &read) -> Task<bool> {
        for (int attempt = 0; attempt < 12; ++attempt) {
            co_await bench.kernel.until(bench.mid_frame(port, 0.35));
            const uint64_t maps = bench.board->maps_checked(port);
            read = ContextRead{true, dba::pack_context(bench.board->state(port).context[slot]), maps};
            uint32_t bucket = bucket_of(read.word);
            if (bucket != 0) {
                uint64_t stored = bench.top.probe_context_stored;
                if (((stored >> kStoredBucket) & kStoredBucketMask) != bucket) {
                    log.error("port %d slot %d: stored context 0x%016" PRIx64 " holds %u at bits %d up, the bucket "
                              "is %u", port, slot, stored,
                              static_cast<uint32_t>((stored >> kStoredBucket) & kStoredBucketMask), kStoredBucket,
                              bucket);
                    co_return false;
                }
                co_return true;
            }
        }
        log.error("port %d slot %d: the bucket stayed 0 over twelve frames", port, slot);
        co_return false;
    };
    auto invert = [&](uint64_t mask) {
        bench.top.context_flip_mask = mask;
        bench.top.context_flip = 1;
        bench.kernel.touch();
    };
    auto ecc = [&]() -> Task<std::vector<uint32_t>> { co_return co_await host.read(kEccCorrected, 2); };

    // one bit, inverted in the frame of the read, before the computation of its window
    ContextRead read;
    std::vector<uint32_t> counts = co_await ecc();
    if (!co_await settle(read)) {
        co_await check_registers(bench, true);
        co_return;
    }
    uint32_t bucket = bucket_of(read.word);
    int bit = 0;
    while (bit < 13 && !((bucket >> bit) & 1))
        ++bit;
    uint32_t computations = static_cast<uint32_t>(bench.board->maps_checked(port));
    invert(uint64_t{1} << (kStoredBucket + bit));
    co_await bench.kernel.delay(kUs / 10);
    bench.top.context_flip = 0;
    bench.kernel.touch();
    co_await bench.frames(2);
    std::vector<uint32_t> corrected = co_await ecc();
    ContextRead rewritten = co_await quiet_context(bench, port, slot);
    log.note("port %d slot %d: bucket bit %d of %u inverted, ECC_CORRECTED %u to %u over %u maps", port, slot, bit,
             bucket, counts[0], corrected[0], static_cast<uint32_t>(bench.board->maps_checked(port)) - computations);
    // pass 1 and pass 3 each read and correct the word, which only the write-back rewrites
    if (corrected[0] - counts[0] != 2 || corrected[1] != counts[1])
        log.error("port %d slot %d: ECC_CORRECTED moved by %u and ECC_UNCORRECT by %u after one inverted bucket bit, "
                  "2 and 0 expected for the reads of pass 1 and pass 3", port, slot, corrected[0] - counts[0],
                  corrected[1] - counts[1]);
    uint64_t stored = bench.top.probe_context_stored;
    if (rewritten.compared && ((stored >> kStoredBucket) & kStoredBucketMask) != bucket_of(rewritten.word))
        log.error("port %d slot %d: stored context 0x%016" PRIx64 " after the write-back, bucket %u expected", port,
                  slot, stored, bucket_of(rewritten.word));

    // two bits
    counts = co_await ecc();
    if (!co_await settle(read)) {
        co_await check_registers(bench, true);
        co_return;
    }
    bucket = bucket_of(read.word);
    const uint32_t frame = mac.current_frame(port % 4) + 2;
    const uint64_t mask = uint64_t{3} << (kStoredBucket + 1);
    invert(mask);
    co_await bench.kernel.delay(kUs / 10);
    bench.top.context_flip = 0;
    bench.kernel.touch();
    bench.board->unreadable(port, frame, slot);
    QspiHost::TableResult word = co_await host.table_read(reg::kTableContext, context);
    uint64_t as_stored = read.word ^ (uint64_t{3} << 45);
    if (!word.error || word.data != as_stored)
        log.error("port %d slot %d: context with two inverted bucket bits reads %s0x%016" PRIx64 ", error and "
                  "0x%016" PRIx64 " expected", port, slot, word.error ? "error " : "", word.data, as_stored);
    if (mac.current_frame(port % 4) + 2 != frame)
        log.error("port %d: the context read with two inverted bits outlasted the frame", port);
    co_await bench.frames(2);
    std::vector<uint32_t> uncorrectable = co_await ecc();
    co_await quiet_context(bench, port, slot);
    log.note("port %d slot %d: two bucket bits of %u inverted, ECC_UNCORRECT %u to %u", port, slot, bucket, counts[1],
             uncorrectable[1]);
    if (uncorrectable[1] - counts[1] != 3 || uncorrectable[0] != counts[0])
        log.error("port %d slot %d: ECC_UNCORRECT moved by %u and ECC_CORRECTED by %u, 3 (the host read, pass 1 and "
                  "pass 3) and 0 expected", port, slot, uncorrectable[1] - counts[1], uncorrectable[0] - counts[0]);
    co_await bench.frames(2);
    unwatch(bench);
    RegisterExpect expect;
    expect.ecc_corrected = corrected[0];
    expect.ecc_uncorrectable = uncorrectable[1];
    co_await check_registers(bench, true, -1, expect);
}

}

void add_latency_tests(std::map<std::string, TestBody> &registry) {
    registry["lb_latency_at_pins"] = lb_latency_at_pins;
    registry["lb_four_classes_one_port"] = lb_four_classes_one_port;
    registry["lb_bucket_fill_drain"] = lb_bucket_fill_drain;
    registry["lb_link_loss_rejoin"] = lb_link_loss_rejoin;
    registry["lb_engine_reset_mid_pass"] = lb_engine_reset_mid_pass;
    registry["lb_host_provisioning"] = lb_host_provisioning;
    registry["lb_context_ecc"] = lb_context_ecc;
}

}
