#include <algorithm>
#include <array>
#include <cinttypes>
#include <map>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

// figures of the deadline budget and of the interface chapter, in picoseconds
constexpr Time kEngineCycle = 11111;
constexpr Time kHold = 86 * kEngineCycle;
constexpr Time kGuard = 180 * kEngineCycle;
constexpr Time kVisit = 18 * kEngineCycle;
constexpr Time kWord = 33333;
constexpr Time kLockAfterSweepStart = 80213333;
constexpr Time kClockPresent = 3000 * kNs;
constexpr Time kLockCrossing = 100 * kNs;

uint64_t probe_word(const VlWide<24> &wide, int index) {
    return (static_cast<uint64_t>(wide[2 * index + 1]) << 32) | wide[2 * index];
}

double us(Time time) { return static_cast<double>(time) / kUs; }

// part of the current frame of a port that has passed, 0 at its boundary
double frame_phase(Bench &bench, int port) {
    Time to_next = bench.macs[port / 4]->next_boundary_estimate(port % 4) - bench.kernel.now();
    return 1.0 - static_cast<double>(to_next) / static_cast<double>(bench.frame());
}

struct WordTotals {
    uint32_t granted = 0;
    uint32_t idle = 0;
    uint64_t maps = 0;
};

// GRANTED_WORDS and IDLE_WORDS of a port, read in the quiet part of its frame, when every
// map of the frame has reached the MAC and its amounts have been swept
Task<WordTotals> quiet_totals(Bench &bench, int port) {
    Scoreboard &board = *bench.board;
    for (int attempt = 0; attempt < 3; ++attempt) {
        double phase = frame_phase(bench, port);
        if (phase < 0.35 || phase > 0.7)
            co_await bench.kernel.until(bench.mid_frame(port, 0.35));
        uint64_t before = board.maps_checked(port);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(port) + reg::kGrantedWords, 6);
        if (board.maps_checked(port) == before)
            co_return WordTotals{values[0], values[5], before};
    }
    Log::get().error("port %d: a map reached the MAC during every read of its word counters", port);
    co_return WordTotals{};
}

// GRANTED_WORDS and IDLE_WORDS against the grants and the map ends of the maps that the MAC
// received. The statistics sweep adds each map's amounts; the pins cannot place two maps of one
// port inside one sweep, which the host unit bench does instead.
Task<void> statistics_totals(Bench &bench) {
    Log &log = Log::get();
    std::array<uint64_t, dba::kPorts> granted{}, idle{}, maps{};
    Scoreboard *board = bench.board.get();
    // +totals_offset=N plants N words too many in every map's expected grant
    const uint64_t offset = static_cast<uint64_t>(bench.options.number("totals_offset", 0));
    bench.board->on_checked = [&granted, &idle, &maps, board, offset](int port, uint32_t,
                                                                       const std::vector<uint64_t> &payloads) {
        uint32_t end = 0;
        granted[port] += offset;
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            granted[port] += grant.size;
            end = std::max<uint32_t>(end, uint32_t{grant.start} + grant.size);
        }
        idle[port] += board->state(port).config.capacity - end;
        ++maps[port];
    };

    co_await bench.start();
    co_await bench.frames(3);

    std::array<WordTotals, dba::kPorts> first{};
    std::array<uint64_t, dba::kPorts> granted_first{}, idle_first{};
    for (int port = 0; port < dba::kPorts; ++port) {
        first[port] = co_await quiet_totals(bench, port);
        granted_first[port] = granted[port];
        idle_first[port] = idle[port];
    }
    co_await bench.frames(bench.setup.frames);

    for (int port = 0; port < dba::kPorts; ++port) {
        WordTotals second = co_await quiet_totals(bench, port);
        uint64_t received = second.maps - first[port].maps;
        uint32_t granted_counted = second.granted - first[port].granted;
        uint32_t idle_counted = second.idle - first[port].idle;
        uint64_t granted_sent = granted[port] - granted_first[port];
        uint64_t idle_sent = idle[port] - idle_first[port];
        log.note("port %d: %" PRIu64 " maps, GRANTED_WORDS +%u and IDLE_WORDS +%u, maps %" PRIu64 " and %" PRIu64,
                 port, received, granted_counted, idle_counted, granted_sent, idle_sent);
        if (received < 3)
            log.error("port %d: only %" PRIu64 " maps between the counter reads", port, received);
        if (granted_counted != granted_sent)
            log.error("port %d: GRANTED_WORDS moved by %u while the maps granted %" PRIu64 " words", port,
                      granted_counted, granted_sent);
        if (idle_counted != idle_sent)
            log.error("port %d: IDLE_WORDS moved by %u while the maps left %" PRIu64 " words idle", port,
                      idle_counted, idle_sent);
    }
    bench.board->on_checked = nullptr;
    co_await check_registers(bench, true);
}

// Boundary at the MAC pins to the marker's arrival at the scheduler, to the marker taken by ingest and
// to the close of the window, against the deadline budget. The four ports of a link share their
// boundaries, so ingest takes the markers of a link behind each other's holds, while their arrivals
// and the closes of their windows wait for none. Markers of all four ports of link 1 and of port 0
// are lost at one boundary each, so that flywheels close those windows.
Task<void> marker_path(Bench &bench) {
    Log &log = Log::get();
    // +marker_path_ns=T and +arrival_path_ns=T plant a shorter path in the checks
    const Time marker_path_budget = static_cast<Time>(bench.options.number("marker_path_ns", 273.334) * kNs);
    const Time arrival_path_budget = static_cast<Time>(bench.options.number("arrival_path_ns", 262.223) * kNs);
    if (!kNamedProbes) {
        log.error("marker_path reads the marker and close probes, which the netlist build ties to 0");
        co_return;
    }
    std::array<std::map<uint32_t, Time>, dba::kPorts> boundaries;
    for (auto &mac : bench.macs) {
        auto chained = mac->on_boundary;
        mac->on_boundary = [chained, &boundaries](const Boundary &event) {
            chained(event);
            boundaries[4 * event.link + event.local_port][event.frame] = event.time;
        };
    }

    co_await bench.start();
    co_await bench.frames(2);
    std::array<uint32_t, dba::kLinks> lost_frame{};
    for (int m = 0; m < dba::kLinks; ++m)
        lost_frame[m] = bench.macs[m]->current_frame(0) + 3;
    for (int q = 0; q < 4; ++q)
        bench.macs[1]->corrupt_marker(q, lost_frame[1]);
    bench.macs[0]->corrupt_marker(0, lost_frame[0]);

    // the boundary a probe time belongs to: the last one of the port at or before it
    auto boundary_of = [&boundaries](int port, Time when, uint32_t &frame) -> Time {
        const auto &times = boundaries[port];
        Time found = 0;
        for (const auto &[number, time] : times)
            if (time <= when && time >= found) {
                found = time;
                frame = number;
            }
        return found;
    };

    std::array<uint64_t, dba::kPorts> marker_seen{}, arrival_seen{}, close_seen{};
    for (int p = 0; p < dba::kPorts; ++p) {
        marker_seen[p] = probe_word(bench.top.probe_marker_time, p);
        arrival_seen[p] = probe_word(bench.top.probe_arrival_time, p);
        close_seen[p] = probe_word(bench.top.probe_close_time, p);
    }

    // markers taken by ingest and arrivals per link and frame, in the order the scheduler saw them
    std::map<std::pair<int, uint32_t>, std::vector<std::pair<Time, int>>> taken, arrived;
    std::map<std::pair<int, uint32_t>, Time> first_close;
    Time worst_first = 0, worst_held = 0, worst_arrival = 0, worst_close_first = 0, worst_close = 0;
    int marker_count = 0, flywheel_count = 0;

    Time end = bench.kernel.now() + static_cast<Time>(8 * bench.frame());
    while (bench.kernel.now() < end) {
        co_await bench.kernel.delay(kUs / 5);
        for (int p = 0; p < dba::kPorts; ++p) {
            uint64_t marker = probe_word(bench.top.probe_marker_time, p);
            if (marker != marker_seen[p]) {
                marker_seen[p] = marker;
                uint32_t frame = 0;
                Time boundary = boundary_of(p, marker, frame);
                if (boundary != 0)
                    taken[{p / 4, frame}].push_back({static_cast<Time>(marker) - boundary, p});
            }
            uint64_t arrival = probe_word(bench.top.probe_arrival_time, p);
            if (arrival != arrival_seen[p]) {
                arrival_seen[p] = arrival;
                uint32_t frame = 0;
                Time boundary = boundary_of(p, arrival, frame);
                if (boundary != 0)
                    arrived[{p / 4, frame}].push_back({static_cast<Time>(arrival) - boundary, p});
            }
            uint64_t close = probe_word(bench.top.probe_close_time, p);
            if (close != close_seen[p]) {
                close_seen[p] = close;
                uint32_t frame = 0;
                Time boundary = boundary_of(p, close, frame);
                if (boundary == 0)
                    continue;
                Time latency = static_cast<Time>(close) - boundary;
                bool flywheel = static_cast<uint64_t>(boundary) > arrival_seen[p];
                (flywheel ? flywheel_count : marker_count)++;
                worst_close = std::max(worst_close, latency);
                auto key = std::make_pair(p / 4, frame);
                if (!first_close.count(key) || latency < first_close[key])
                    first_close[key] = latency;
                Time limit = arrival_path_budget + 3 * kWord + (flywheel ? kGuard : 0) + kVisit;
                if (latency > limit)
                    log.error("port %d frame %u: window closed %.3f us after its boundary%s, %.3f us allowed", p, frame,
                              us(latency), flywheel ? " by its flywheel" : "", us(limit));
            }
        }
    }

    for (const auto &[key, list] : taken) {
        std::vector<std::pair<Time, int>> sorted = list;
        std::sort(sorted.begin(), sorted.end());
        for (size_t k = 0; k < sorted.size(); ++k) {
            Time latency = sorted[k].first;
            Time limit = marker_path_budget + static_cast<Time>(k) * kHold;
            if (k == 0)
                worst_first = std::max(worst_first, latency);
            else
                worst_held = std::max(worst_held, latency);
            if (latency > limit)
                log.error("link %d frame %u: marker %zu of the link (port %d) taken by ingest %.3f us after its "
                          "boundary, %.3f us allowed", key.first, key.second, k + 1, sorted[k].second, us(latency),
                          us(limit));
        }
    }
    // the markers of a shared boundary leave the MAC a word apart and wait for no hold
    for (const auto &[key, list] : arrived) {
        std::vector<std::pair<Time, int>> sorted = list;
        std::sort(sorted.begin(), sorted.end());
        for (size_t k = 0; k < sorted.size(); ++k) {
            Time latency = sorted[k].first;
            Time limit = arrival_path_budget + static_cast<Time>(k) * kWord;
            worst_arrival = std::max(worst_arrival, latency);
            if (latency > limit)
                log.error("link %d frame %u: marker %zu of the link (port %d) arrived at the scheduler %.3f us after "
                          "its boundary, %.3f us allowed", key.first, key.second, k + 1, sorted[k].second,
                          us(latency), us(limit));
        }
    }
    // A marker that ingest takes before its arrival is counted could be applied ahead of the close
    // that the arrival brings, so the take must not come first. Arriving in the same cycle is allowed.
    int64_t least_lead = INT64_MAX;
    for (const auto &[key, list] : taken)
        for (const auto &[latency, port] : list) {
            auto found = arrived.find(key);
            if (found == arrived.end())
                continue;
            for (const auto &[arrival, arrival_port] : found->second) {
                if (arrival_port != port)
                    continue;
                const int64_t lead = static_cast<int64_t>(latency) - static_cast<int64_t>(arrival);
                least_lead = std::min(least_lead, lead);
                if (lead < 0)
                    log.error("link %d frame %u: port %d's marker taken by ingest %.3f us before its arrival",
                              key.first, key.second, port, -lead / 1e6);
            }
        }
    if (least_lead == INT64_MAX)
        log.error("no marker both taken by ingest and arrived at the scheduler");
    else
        log.note("arrival ahead of the same marker taken by ingest by %.2f engine cycles at least",
                 static_cast<double>(least_lead) / kEngineCycle);
    for (const auto &[key, latency] : first_close) {
        worst_close_first = std::max(worst_close_first, latency);
        if (latency > arrival_path_budget + kGuard + kVisit)
            log.error("link %d frame %u: first window of the link closed %.3f us after the boundary", key.first,
                      key.second, us(latency));
    }
    log.note("first marker of a link taken by ingest after %.3f us at most, later ones after %.3f us at most, "
             "every arrival after %.3f us at most", us(worst_first), us(worst_held), us(worst_arrival));
    if (arrived.size() < 12)
        log.error("%zu link boundaries with marker arrivals seen", arrived.size());
    log.note("first close of a link after %.3f us at most, any close after %.3f us at most; %d closes by markers, "
             "%d by flywheels", us(worst_close_first), us(worst_close), marker_count, flywheel_count);
    if (taken.size() < 12 || flywheel_count < 5)
        log.error("%zu link boundaries with markers and %d flywheel closes seen", taken.size(), flywheel_count);
    co_await check_registers(bench, false);
}

// waits for the lock of a receiver, in steps of 50 ns; the lock state reaches the engine
// domain three engine cycles after the receiver declares it, and the receive clock follows
// the MAC's, up to 210 ppm off
Task<Time> lock_after(Bench &bench, int link, Time start, Time limit) {
    while (!((bench.top.probe_rx_locked >> link) & 1) && bench.kernel.now() < start + limit)
        co_await bench.kernel.delay(kNs * 50);
    co_return bench.kernel.now() - start;
}

// Lock time of a receiver, against the interface chapter: training that resumes while the
// receiver already sweeps, and a sweep that starts with training after a stopped clock.
Task<void> receiver_lock_time(Bench &bench) {
    Log &log = Log::get();
    // +lock_limit_us=T plants a shorter lock time after training resumes in the check
    const Time lock_after_training = static_cast<Time>(bench.options.number("lock_limit_us", 159.333333) * kUs);
    if (!kNamedProbes) {
        log.error("receiver_lock_time reads the lock probe, which the netlist build ties to 0");
        co_return;
    }
    co_await bench.start();
    co_await bench.frames(2);

    // link 1 loses lock on errors; the MAC trains once the design's status words report it
    const int errors_link = 1;
    Mac &errors_mac = *bench.macs[errors_link];
    bench.board->disturb(errors_link, 12 * bench.frame());
    bench.board->loss_begin(errors_link);
    errors_mac.set_garbage(true);
    Time limit = bench.kernel.now() + 20 * kUs;
    while (errors_mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (errors_mac.peer_locked())
        log.error("link %d: no status word with rx_locked = 0 reached the MAC", errors_link);
    errors_mac.set_garbage(false);
    Time resumed = bench.kernel.now();
    Time locked = co_await lock_after(bench, errors_link, resumed, 400 * kUs);
    log.note("link %d: locked %.2f us after training resumed during a sweep, %.2f us allowed", errors_link,
             us(locked), us(lock_after_training));
    if (locked > lock_after_training + kLockCrossing)
        log.error("link %d: locked %.2f us after training resumed, %.2f us allowed", errors_link, us(locked),
                  us(lock_after_training));
    co_await bench.frames(3);

    // link 2's clock stops; the MAC learns of the loss meanwhile and trains from the restart
    const int clock_link = 2;
    Mac &clock_mac = *bench.macs[clock_link];
    bench.board->loss_begin(clock_link);
    clock_mac.stop_clock(true);
    co_await bench.kernel.delay(30 * kUs);
    if (clock_mac.peer_locked())
        log.error("link %d: the MAC still sees the design's receiver locked after 30 us without a clock",
                  clock_link);
    clock_mac.stop_clock(false);
    Time restarted = bench.kernel.now();
    locked = co_await lock_after(bench, clock_link, restarted, 400 * kUs);
    log.note("link %d: locked %.2f us after its clock returned with training, %.2f us allowed", clock_link,
             us(locked), us(kClockPresent + kLockAfterSweepStart));
    if (locked > kClockPresent + kLockAfterSweepStart + kLockCrossing)
        log.error("link %d: locked %.2f us after its clock returned with training, %.2f us allowed", clock_link,
                  us(locked), us(kClockPresent + kLockAfterSweepStart));

    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// lock time of every link in links after start, 0 for a link that has not locked by the limit
Task<std::array<Time, dba::kLinks>> lock_times(Bench &bench, const std::vector<int> &links, Time start, Time limit) {
    std::array<Time, dba::kLinks> locked{};
    size_t count = 0;
    while (count < links.size() && bench.kernel.now() < start + limit) {
        co_await bench.kernel.delay(kNs * 50);
        for (int m : links)
            if (locked[m] == 0 && ((bench.top.probe_rx_locked >> m) & 1)) {
                locked[m] = bench.kernel.now() - start;
                ++count;
            }
    }
    co_return locked;
}

// The MACs of some links send a status word every k words while they train, with k - 1 training
// words between (+linkM_training_status=k), which keeps the status rule for any k. Those links must lock within the sweep's lock time,
// first from power-up with their forwarded clocks held until the design answers, so that the
// sweep starts from a known time, and again after their clocks stop for 30 us. After each lock
// the design must report it to the MAC, the MAC must stop training, and after the relock every
// port of those links must get a dynamic map within ten frames.
Task<void> training_status_lock(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    if (!kNamedProbes) {
        log.error("training_status_lock reads the lock probe, which the netlist build ties to 0");
        co_return;
    }
    std::vector<int> spaced;
    for (int m = 0; m < dba::kLinks; ++m)
        if (bench.macs[m]->training_status() > 0)
            spaced.push_back(m);
    if (spaced.empty()) {
        log.error("training_status_lock needs +linkM_training_status=k on at least one link");
        co_return;
    }
    const Time allowed = kClockPresent + kLockAfterSweepStart;
    const Time watched = 400 * kUs;

    // dynamic maps of the spaced links at the MAC
    auto dynamic = std::make_shared<std::array<std::vector<Time>, dba::kPorts>>();
    for (int m : spaced) {
        Mac &mac = *bench.macs[m];
        auto previous = mac.on_map;
        mac.on_map = [previous, dynamic](const ReceivedMap &map) {
            previous(map);
            if (map.header.mode == 0)
                (*dynamic)[4 * map.link + map.local_port].push_back(map.last_word);
        };
    }

    // lock, LINK_STATUS, rx_locked = 1 at the MAC and the end of its training
    std::array<uint64_t, dba::kLinks> training_left{};
    std::array<Time, dba::kLinks> lock_at{};
    auto come_up = [&](const char *after) -> Task<bool> {
        Time start = bench.kernel.now();
        for (int m : spaced)
            bench.macs[m]->stop_clock(false);
        std::array<Time, dba::kLinks> locked = co_await lock_times(bench, spaced, start, watched);
        bool up = true;
        for (int m : spaced) {
            uint32_t k = bench.macs[m]->training_status();
            if (locked[m] == 0) {
                log.error("link %d: lock timeout, not locked %.2f us after its clock %s with a status word every %u "
                          "words of training, %.2f us allowed",
                          m, us(watched), after, k, us(allowed));
                up = false;
            } else if (locked[m] > allowed + kLockCrossing) {
                log.error("link %d: lock timeout, locked %.2f us after its clock %s with a status word every %u "
                          "words of training, %.2f us allowed",
                          m, us(locked[m]), after, k, us(allowed));
            } else {
                log.note("link %d: locked %.2f us after its clock %s with a status word every %u words of "
                         "training, %.2f us allowed",
                         m, us(locked[m]), after, k, us(allowed));
            }
            lock_at[m] = start + locked[m];
        }
        uint32_t status = co_await host.read_one(reg::kLinkStatus);
        for (int m : spaced)
            if (!((status >> m) & 1))
                log.error("link %d: LINK_STATUS reads 0x%02x, bit %d clear", m, status & 0x77, m);
        if (!up)
            co_return false;

        // the design sends a status word at least once in every 256 words
        Time limit = bench.kernel.now() + 256 * kWord + kLockCrossing;
        for (int m : spaced) {
            Mac &mac = *bench.macs[m];
            while (!mac.peer_locked() && bench.kernel.now() < limit)
                co_await bench.kernel.delay(kNs * 50);
            if (!mac.peer_locked())
                log.error("link %d: no status word with rx_locked = 1 reached the MAC within 256 words of the lock",
                          m);
            training_left[m] = mac.counters.training_sent;
        }
        co_return true;
    };

    // power-up
    for (int m : spaced)
        bench.macs[m]->stop_clock(true);
    if (!co_await bench.power_up())
        co_return;
    if (!co_await come_up("started")) {
        bench.kernel.stop();
        co_return;
    }
    if (!co_await bench.bring_up())
        co_return;
    co_await bench.frames(4);
    for (int m : spaced) {
        if (bench.macs[m]->counters.training_sent != training_left[m])
            log.error("link %d: the MAC sent %" PRIu64 " training words after the design reported its lock", m,
                      bench.macs[m]->counters.training_sent - training_left[m]);
        for (int q = 0; q < 4; ++q)
            if ((*dynamic)[4 * m + q].empty())
                log.error("port %d: no dynamic map after power-up", 4 * m + q);
    }

    // clocks stopped, and the MACs train once the design's status words report the loss
    for (int m : spaced) {
        bench.board->loss_begin(m);
        bench.macs[m]->stop_clock(true);
    }
    co_await bench.kernel.delay(30 * kUs);
    for (int m : spaced)
        if (bench.macs[m]->peer_locked())
            log.error("link %d: the MAC still sees the design's receiver locked after 30 us without a clock", m);
    if (!co_await come_up("returned")) {
        bench.kernel.stop();
        co_return;
    }

    co_await bench.frames(11);
    for (int m : spaced) {
        if (bench.macs[m]->counters.training_sent != training_left[m])
            log.error("link %d: the MAC sent %" PRIu64 " training words after the design reported its relock", m,
                      bench.macs[m]->counters.training_sent - training_left[m]);
        for (int q = 0; q < 4; ++q) {
            int port = 4 * m + q;
            const std::vector<Time> &arrivals = (*dynamic)[port];
            auto first = std::find_if(arrivals.begin(), arrivals.end(), [&](Time t) { return t > lock_at[m]; });
            if (first == arrivals.end() || *first > lock_at[m] + 10 * bench.frame())
                log.error("port %d: no dynamic map within ten frames of the relock", port);
            else
                log.note("port %d: first dynamic map %.2f us after the relock", port, us(*first - lock_at[m]));
        }
    }
    co_await check_registers(bench, false);
}

}

void add_fault_tests(std::map<std::string, TestBody> &registry) {
    registry["statistics_totals"] = statistics_totals;
    registry["marker_path"] = marker_path;
    registry["receiver_lock_time"] = receiver_lock_time;
    registry["training_status_lock"] = training_status_lock;
}

}
