#include <array>
#include <cinttypes>
#include <map>
#include <memory>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

constexpr uint16_t kFormatError = 0x000E;
constexpr uint32_t kAlarmQueueFull = 1u << 7;
constexpr uint32_t kAlarmRejected = 1u << 8;

// a receiver takes about 80 us from the start of training words to lock
constexpr Time kRelock = 200 * kUs;

double microseconds(Time later, Time earlier) {
    return static_cast<double>(static_cast<int64_t>(later) - static_cast<int64_t>(earlier)) / 1e6;
}

Task<void> until_frame(Bench &bench, int port, uint32_t frame) {
    const Mac &mac = *bench.macs[port / 4];
    while (frames_after(frame, mac.current_frame(port % 4)) > 0)
        co_await bench.kernel.delay(kUs / 10);
}

Task<void> post_register(QspiHost &host, int port, uint16_t offset, uint32_t value) {
    PostedEntry entry;
    entry.is_register = true;
    entry.port = port;
    entry.offset = offset;
    entry.value = value;
    co_await host.post(entry);
}

Task<uint32_t> port_register(Bench &bench, int port, uint16_t offset) {
    co_return co_await bench.host->read_one(static_cast<uint16_t>(reg::port_base(port) + offset));
}

Task<uint32_t> generation_of(Bench &bench, int port) { co_return (co_await port_register(bench, port, reg::kPortStatus)) >> 16; }

// boundaries, map headers and complete maps of one port, and every header of its link in order
struct PortTrace {
    std::map<uint32_t, Time> boundary;
    std::map<uint32_t, Time> header;
    std::map<uint32_t, ReceivedMap> maps;
    struct Header {
        Time time;
        int local_port;
        uint32_t frame;
    };
    std::vector<Header> link_headers;
};

std::shared_ptr<PortTrace> trace_port(Bench &bench, int port) {
    auto trace = std::make_shared<PortTrace>();
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    Kernel *kernel = &bench.kernel;
    auto previous_map = mac.on_map;
    mac.on_map = [previous_map, trace, q](const ReceivedMap &map) {
        previous_map(map);
        if (map.local_port == q)
            trace->maps[map.header.frame] = map;
    };
    auto previous_boundary = mac.on_boundary;
    mac.on_boundary = [previous_boundary, trace, q](const Boundary &event) {
        previous_boundary(event);
        if (event.local_port == q)
            trace->boundary[event.frame] = event.time;
    };
    auto previous_header = mac.on_header;
    mac.on_header = [previous_header, trace, q, kernel](int link, const dba::MapHeader &header) {
        if (previous_header)
            previous_header(link, header);
        trace->link_headers.push_back({kernel->now(), header.port, header.frame});
        if (header.port == q && !trace->header.count(header.frame))
            trace->header[header.frame] = kernel->now();
    };
    return trace;
}

struct Counts {
    uint32_t maps_sent = 0;
    uint32_t misses = 0;
    uint64_t received = 0;
};

// MAPS_SENT and DEADLINE_MISSES of a port, read a set time after one of its boundaries, when
// its map has reached the MAC; a read during which a map arrives is repeated a frame later
Task<Counts> quiet_counts(Bench &bench, int port, Time offset) {
    Mac &mac = *bench.macs[port / 4];
    for (int attempt = 0; attempt < 4; ++attempt) {
        co_await bench.kernel.until(mac.next_boundary_estimate(port % 4) + offset);
        uint64_t received = bench.board->maps_since_reset(port);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(port) + reg::kMapsSent, 2);
        if (bench.board->maps_since_reset(port) == received)
            co_return Counts{values[0], values[1], received};
    }
    Log::get().error("port %d: no quiet read of its counters in four frames", port);
    co_return Counts{};
}

Task<std::array<uint32_t, dba::kPorts>> all_misses(Bench &bench) {
    std::array<uint32_t, dba::kPorts> misses{};
    for (int port = 0; port < dba::kPorts; ++port)
        misses[port] = co_await port_register(bench, port, reg::kDeadlineMisses);
    co_return misses;
}

// The lanes of link 2 reach the pins 6 bit times apart, the largest skew that the receiver
// accepts whatever the clock. Lane 3 is the latest in two patterns and lane 0 in the other two,
// and the patterns start 0 to 3 bits after the forwarded clock, so that the beat boundary falls
// at every position of the latest lane's word and some pattern needs the full two beats of
// deskew. Each pattern is trained from the start or after a loss, must keep its lock, and must
// carry reports and dynamic maps of all four ports.
Task<void> lane_skew_bound(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 2;
    Mac &mac = *bench.macs[link];
    const std::array<std::array<int, 4>, 4> patterns = {{{0, 2, 4, 6}, {7, 5, 3, 1}, {2, 4, 6, 8}, {9, 7, 5, 3}}};
    bench.setup.links[link].lane_skew = patterns[0];
    co_await bench.start();

    auto losses = std::make_shared<int>(0);
    auto previous_lock = mac.on_peer_lock;
    mac.on_peer_lock = [previous_lock, losses](int m, bool locked) {
        previous_lock(m, locked);
        if (!locked)
            ++*losses;
    };
    auto dynamic = std::make_shared<std::array<Time, 4>>();
    Kernel *kernel = &bench.kernel;
    bench.board->on_checked = [dynamic, kernel, link](int port, uint32_t, const std::vector<uint64_t> &payloads) {
        if (port / 4 == link && dba::unpack_map_header(payloads.front()).mode == 0)
            (*dynamic)[port % 4] = kernel->now();
    };

    for (size_t k = 0; k < patterns.size(); ++k) {
        const std::array<int, 4> &skew = patterns[k];
        if (k > 0) {
            bench.board->loss_begin(link);
            bench.setup.links[link].lane_skew = skew;
            Time limit = bench.kernel.now() + 20 * kUs;
            while (mac.peer_locked() && bench.kernel.now() < limit)
                co_await bench.kernel.delay(kUs / 10);
            if (mac.peer_locked())
                log.error("link %d: the design's receiver kept its lock after the lanes moved", link);
            if (!co_await bench.links_up(kRelock)) {
                log.error("link %d did not lock with lanes at %d, %d, %d and %d bits", link, skew[0], skew[1],
                          skew[2], skew[3]);
                continue;
            }
        }
        Time locked = bench.kernel.now();
        int losses_before = *losses;
        std::array<uint32_t, 4> accepted{};
        for (int q = 0; q < 4; ++q)
            accepted[q] = co_await port_register(bench, 4 * link + q, reg::kReportsAccepted);
        co_await bench.frames(5);

        log.note("link %d: lanes at %d, %d, %d and %d bits locked at %.3f us", link, skew[0], skew[1], skew[2],
                 skew[3], locked / 1e6);
        if (*losses != losses_before)
            log.error("link %d: with lanes at %d, %d, %d and %d bits the design's receiver lost lock %d times after "
                      "it locked", link, skew[0], skew[1], skew[2], skew[3], *losses - losses_before);
        for (int q = 0; q < 4; ++q) {
            int port = 4 * link + q;
            uint32_t now_accepted = co_await port_register(bench, port, reg::kReportsAccepted);
            if (now_accepted == accepted[q])
                log.error("port %d: REPORTS_ACCEPTED stayed at %u with lanes at %d, %d, %d and %d bits", port,
                          now_accepted, skew[0], skew[1], skew[2], skew[3]);
            if ((*dynamic)[q] <= locked)
                log.error("port %d: no dynamic map with lanes at %d, %d, %d and %d bits", port, skew[0], skew[1],
                          skew[2], skew[3]);
        }
    }
    bench.board->on_checked = nullptr;

    uint32_t formats = co_await host.read_one(static_cast<uint16_t>(kFormatError + link));
    if (formats != 0)
        log.error("FORMAT_ERROR_%d reads %u after skewed lanes", link, formats);
    co_await check_registers(bench, false);
}

// a table write posted behind the scoreboard's back, for a batch that must never take effect
Task<void> post_unrecorded(QspiHost &host, uint32_t table_address, uint64_t data) {
    co_await host.write(reg::kTableAddr,
                        {table_address, static_cast<uint32_t>(data), static_cast<uint32_t>(data >> 32), reg::kCmdPost});
}

// arrival time and generation of every map of a port
using GenerationLog = std::vector<std::pair<Time, uint16_t>>;

// STATUS, and every map header that arrives from a given time on, must name one generation
Task<void> expect_generation(Bench &bench, const GenerationLog &seen, int port, Time since, uint32_t expected,
                             const char *after) {
    Log &log = Log::get();
    uint32_t status = co_await generation_of(bench, port);
    if (status != expected)
        log.error("port %d: STATUS generation %u after %s, %u expected", port, status, after, expected);
    int maps = 0;
    for (const auto &[time, generation] : seen) {
        if (time < since)
            continue;
        ++maps;
        if (generation != expected)
            log.error("port %d: map header at %.3f us names generation %u after %s, %u expected", port, time / 1e6,
                      generation, after, expected);
    }
    if (maps == 0)
        log.error("port %d: no map after %s", port, after);
}

// Port 2 fills the posted queue with 64 SLA writes and a 65th is dropped, which breaks the
// batch. Its commit discards it, then a batch with an entry of port 3 is rejected, and then an
// empty batch is committed. Every commit completes with error = 0, and only the empty batch,
// which is applied, moves the generation in STATUS and in the map headers, by one.
Task<void> generation_after_discard(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 2;
    co_await bench.start();
    co_await bench.frames(2);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after provisioning");

    auto seen = std::make_shared<GenerationLog>();
    Kernel *kernel = &bench.kernel;
    bench.board->on_checked = [seen, kernel, port](int p, uint32_t, const std::vector<uint64_t> &payloads) {
        if (p == port)
            seen->emplace_back(kernel->now(), dba::unpack_map_header(payloads.front()).generation);
    };
    const uint32_t start = co_await generation_of(bench, port);
    co_await host.write_one(reg::kAlarm, 0x1FF);

    // the broken batch
    const dba::PortState &state = bench.board->state(port);
    const int slots = state.config.n;
    for (int entry = 0; entry <= static_cast<int>(reg::kPostedQueue); ++entry) {
        dba::SlaWord sla = state.sla[entry % slots];
        sla.f += 4 * static_cast<uint32_t>(entry / slots + 1);
        co_await post_unrecorded(host, (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + entry % slots),
                                 dba::pack_sla(sla));
    }
    co_await host.write_one(reg::kTableCmd, reg::kCmdCommit | (static_cast<uint32_t>(port) << 4));
    uint32_t status = co_await host.table_status();
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if (status & 3)
        log.error("TABLE_STATUS 0x%08x after the commit of a broken batch, busy and error clear expected", status);
    if (!(alarm & kAlarmQueueFull) || (alarm & kAlarmRejected))
        log.error("ALARM 0x%08x after the commit of a broken batch, bit 7 set and bit 8 clear expected", alarm);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("the commit of a broken batch left entries in the queue");
    Time since = bench.kernel.now() + bench.frame();
    co_await bench.frames(3);
    co_await expect_generation(bench, *seen, port, since, start, "a discarded batch");

    // the rejected batch
    co_await host.write_one(reg::kAlarm, 0x1FF);
    PostedEntry own, other;
    own.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + 1);
    own.data = dba::pack_sla(state.sla[1]);
    other.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * (port + 1));
    other.data = dba::pack_sla(bench.board->state(port + 1).sla[0]);
    co_await host.post(own);
    co_await host.post(other);
    co_await host.commit(port);
    status = co_await host.table_status();
    alarm = co_await host.read_one(reg::kAlarm);
    if (status & 3)
        log.error("TABLE_STATUS 0x%08x after the commit of a rejected batch, busy and error clear expected", status);
    if (!(alarm & kAlarmRejected) || (alarm & kAlarmQueueFull))
        log.error("ALARM 0x%08x after the commit of a rejected batch, bit 8 set and bit 7 clear expected", alarm);
    since = bench.kernel.now() + bench.frame();
    co_await bench.frames(3);
    co_await expect_generation(bench, *seen, port, since, start, "a rejected batch");

    // the empty batch
    co_await host.commit(port);
    status = co_await host.table_status();
    if (status & 3)
        log.error("TABLE_STATUS 0x%08x after an empty commit, busy and error clear expected", status);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after an empty commit");
    since = bench.kernel.now() + bench.frame();
    co_await bench.frames(3);
    co_await expect_generation(bench, *seen, port, since, (start + 1) & 0xFFFF, "an empty commit");
    bench.board->on_checked = nullptr;

    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await check_registers(bench, true);
}

// Window k of ports 4, 5, 8 and 9 sweeps 512 slots, so all four lanes are busy for more than
// a frame, and port 0's window W closes 2 us after theirs and waits. When W + 1 closes, W is
// dropped without a computation. DEADLINE_MISSES of port 0 must count that window, and
// nothing else of port 0 is late.
Task<void> window_drop_counted(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const std::array<int, 4> busy = {4, 5, 8, 9};
    Mac &own = *bench.macs[port / 4];
    Mac &first_busy = *bench.macs[busy[0] / 4];
    co_await bench.start();
    auto trace = trace_port(bench, port);
    co_await bench.frames(4);
    const Time quiet = 4 * kUs;
    Counts before = co_await quiet_counts(bench, port, quiet);

    // 512 slots for window k, committed while window k - 1 is computed
    co_await until_frame(bench, busy[0], first_busy.current_frame(busy[0] % 4) + 1);
    co_await bench.kernel.until(first_busy.last_boundary(busy[0] % 4) + kUs / 2);
    for (int p : busy) {
        uint32_t k = bench.macs[p / 4]->current_frame(p % 4);
        co_await post_register(host, p, reg::kSlotsInUse, dba::kSlots);
        co_await host.commit(p);
        bench.board->excuse_frame(p, k + 2);
    }
    Time closed = first_busy.next_boundary_estimate(busy[0] % 4);
    uint32_t w = own.current_frame(port % 4);
    bench.board->drop_window(port, w + 2);
    bench.board->excuse_frame(port, w + 2);
    for (int p = 1; p < dba::kPorts; ++p)
        bench.board->allow_late(p, true);

    // back to 8 slots, committed while the long windows are computed
    co_await bench.kernel.until(closed + kUs / 2);
    for (int p : busy) {
        co_await post_register(host, p, reg::kSlotsInUse, bench.setup.ports[p].config.n);
        co_await host.commit(p);
    }
    co_await until_frame(bench, port, w + 5);
    for (int p = 1; p < dba::kPorts; ++p)
        bench.board->allow_late(p, false);
    Counts after = co_await quiet_counts(bench, port, quiet);

    Time close_w = trace->boundary.count(w + 1) ? trace->boundary[w + 1] : 0;
    log.note("port 0: window %u closed %.3f us after the long windows", w, microseconds(close_w, closed));
    if (trace->maps.count(w + 2))
        log.error("port 0: map of frame %u reached the MAC, so window %u was not dropped and the scenario was not "
                  "reached", w + 2, w);
    for (uint32_t frame : {w + 1, w + 3, w + 4})
        if (!trace->maps.count(frame))
            log.error("port 0: no map of frame %u", frame);

    uint32_t missed = after.misses - before.misses;
    uint32_t sent = after.maps_sent - before.maps_sent;
    uint64_t received = after.received - before.received;
    log.note("port 0: DEADLINE_MISSES +%u, MAPS_SENT +%u, %" PRIu64 " maps received", missed, sent, received);
    if (missed != 1)
        log.error("port 0: DEADLINE_MISSES moved by %u, 1 expected for window %u, dropped without a computation, "
                  "with every map of the port on time", missed, w);
    if (sent != received)
        log.error("port 0: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", sent, received);

    // the long windows' own maps were late; every count stands from here on
    std::array<uint32_t, dba::kPorts> misses = co_await all_misses(bench);
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, false, -1, expect);
}

// Port 0 is static by host and grants a word to each of its slots from 8 up, so its map of
// window k takes about n / 30 us on link 0 while its frame is 7 us. With n = 300 the map is still
// being sent when the port is dispatched again and ends before the next dispatch: it must reach
// the MAC whole, late, and the map of window k + 1 after it. With n = 512 it is still being sent
// at the second dispatch of the port after its own, which must abandon it there and drop the map
// of window k + 1, which never started. Each phase counts its misses in DEADLINE_MISSES, and the
// one dispatch that both abandons a map and drops another counts two.
Task<void> map_abandon_second_dispatch(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    Mac &mac = *bench.macs[0];
    const Time quiet = static_cast<Time>(2.5 * kUs);
    co_await bench.start();
    auto trace = trace_port(bench, port);
    co_await bench.frames(4);

    for (int phase = 0; phase < 2; ++phase) {
        const bool abandoned = phase == 1;
        const uint32_t slots = abandoned ? dba::kSlots : 300;
        Counts before = co_await quiet_counts(bench, port, quiet);

        // n for window k only
        uint32_t k = mac.current_frame(0) + 1;
        for (int q = 0; q < 4; ++q)
            bench.board->allow_late(q, true);
        bench.board->disturb(0, 5 * bench.frame());
        bench.board->excuse_frame(port, k + 2);
        if (abandoned) {
            bench.board->excuse_frame(port, k + 3);
            mac.expect_cut();
        }
        co_await until_frame(bench, port, k);
        co_await bench.kernel.until(mac.last_boundary(0) + static_cast<Time>(2.5 * kUs));
        co_await post_register(host, port, reg::kSlotsInUse, slots);
        co_await host.commit(port);
        co_await until_frame(bench, port, k + 1);
        co_await bench.kernel.until(mac.last_boundary(0) + kUs / 2);
        co_await post_register(host, port, reg::kSlotsInUse, bench.setup.ports[port].config.n);
        co_await host.commit(port);
        co_await until_frame(bench, port, k + 5);
        bench.board->allow_late(port, false);
        Counts after = co_await quiet_counts(bench, port, quiet);

        Time close_k = trace->boundary[k + 1];
        Time first = trace->boundary[k + 2], second = trace->boundary[k + 3];
        auto header = trace->header.find(k + 2);
        if (header == trace->header.end()) {
            log.error("port 0: no map header of frame %u, n = %u", k + 2, slots);
            continue;
        }
        log.note("port 0: map of frame %u with n = %u started %.3f us after window %u closed; the next two windows "
                 "closed %.3f and %.3f us after it", k + 2, slots, microseconds(header->second, close_k), k,
                 microseconds(first, close_k), microseconds(second, close_k));
        if (header->second > first)
            log.error("port 0: map of frame %u started after the next window closed, so the scenario was not reached",
                      k + 2);

        uint32_t missed = after.misses - before.misses;
        uint32_t sent = after.maps_sent - before.maps_sent;
        uint64_t received = after.received - before.received;
        log.note("port 0: DEADLINE_MISSES +%u, MAPS_SENT +%u, %" PRIu64 " maps received", missed, sent, received);
        if (sent != received)
            log.error("port 0: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", sent, received);

        auto whole = trace->maps.find(k + 2);
        if (!abandoned) {
            if (whole == trace->maps.end()) {
                log.error("port 0: map of frame %u was abandoned, but its port was dispatched only once while it "
                          "was sent", k + 2);
            } else {
                Time end = whole->second.last_word;
                log.note("port 0: map of frame %u with %zu records ended %.3f us after window %u closed", k + 2,
                         whole->second.payloads.size() - 2, microseconds(end, close_k), k);
                if (end < first + kUs || end > second)
                    log.error("port 0: map of frame %u ended %.3f us after window %u closed, not between the next "
                              "two windows, so the scenario was not reached", k + 2, microseconds(end, close_k), k);
            }
            if (!trace->maps.count(k + 3))
                log.error("port 0: no map of frame %u, which waited behind the long map", k + 3);
            if (missed != 1)
                log.error("port 0: DEADLINE_MISSES moved by %u, 1 expected for the late map of frame %u", missed,
                          k + 2);
            continue;
        }

        // the next header on the link shows when the long map was given up
        Time cut = kNever;
        bool after_header = false;
        for (const PortTrace::Header &next : trace->link_headers) {
            if (after_header) {
                cut = next.time;
                break;
            }
            after_header = next.local_port == port && next.frame == k + 2;
        }
        if (whole != trace->maps.end())
            log.error("port 0: map of frame %u reached the MAC whole, though its port was dispatched twice while it "
                      "was sent", k + 2);
        else if (cut == kNever)
            log.error("port 0: no map header followed the cut map of frame %u", k + 2);
        else if (cut < second)
            log.error("port 0: map of frame %u was given up %.3f us after window %u closed, before the second "
                      "dispatch of its port %.3f us after it", k + 2, microseconds(cut, close_k), k,
                      microseconds(second, close_k));
        else
            log.note("port 0: map of frame %u given up %.3f us after window %u closed", k + 2,
                     microseconds(cut, close_k), k);
        if (trace->maps.count(k + 3))
            log.error("port 0: map of frame %u reached the MAC, but it had not started when its port was dispatched "
                      "again", k + 3);
        if (!trace->maps.count(k + 4))
            log.error("port 0: no map of frame %u after the abandoned map", k + 4);
        if (missed != 2)
            log.error("port 0: DEADLINE_MISSES moved by %u, 2 expected for the abandoned map of frame %u and the "
                      "dropped map of frame %u", missed, k + 2, k + 3);
    }

    for (int q = 1; q < 4; ++q)
        bench.board->allow_late(q, false);
    std::array<uint32_t, dba::kPorts> misses = co_await all_misses(bench);
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    expect.reporting_ports = 0xFFE;
    co_await check_registers(bench, false, -1, expect);
}

// Port 0 sweeps 512 slots in every window, which takes about 19 us, and port 4's window closes
// 14 us after port 0's. While port 0 is computed, a batch of port 0 is committed, which waits at
// the head of the queue for that computation, and then a batch of port 4 behind it. Port 4 must
// be dispatched when its window closes, with the generation and entries in effect, and take its
// batch in the computation after. Port 0 takes its own batch in its next computation too.
Task<void> batch_behind_other_port(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int head_port = 0;
    const int behind_port = 4;
    Mac &head_mac = *bench.macs[head_port / 4];
    Mac &behind_mac = *bench.macs[behind_port / 4];
    co_await bench.start();
    auto head_trace = trace_port(bench, head_port);
    auto behind_trace = trace_port(bench, behind_port);
    co_await bench.frames(3);

    auto changed = [&bench](int port, int slot) {
        PostedEntry entry;
        dba::SlaWord sla = bench.board->state(port).sla[slot];
        sla.f += 20;
        entry.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + slot);
        entry.data = dba::pack_sla(sla);
        return entry;
    };

    for (int round = 0; round < 2; ++round) {
        const uint32_t head_generation = co_await generation_of(bench, head_port);
        const uint32_t behind_generation = co_await generation_of(bench, behind_port);
        uint32_t k = head_mac.current_frame(head_port % 4) + 1;
        co_await host.post(changed(head_port, round + 1));
        co_await until_frame(bench, head_port, k);
        const Time head_close = head_mac.last_boundary(head_port % 4);
        const uint32_t window = behind_mac.current_frame(behind_port % 4);
        const Time behind_close = behind_mac.next_boundary_estimate(behind_port % 4);

        co_await host.commit(head_port);
        co_await host.post(changed(behind_port, round));
        co_await host.commit(behind_port);
        Time committed = bench.kernel.now();
        uint32_t posted = (co_await host.table_status() >> 8) & 0xFF;
        log.note("round %d: both batches committed %.3f us after port %d's window %u closed, %.3f us before port "
                 "%d's window %u closes, %u entries posted", round, microseconds(committed, head_close), head_port,
                 k - 1, microseconds(behind_close, committed), behind_port, window, posted);
        if (committed + kUs > behind_close || posted != 2)
            log.error("round %d: %u entries posted %.3f us before port %d's window closed, two batches well before "
                      "it planned", round, posted, microseconds(behind_close, committed), behind_port);

        co_await until_frame(bench, head_port, k + 2);
        co_await bench.kernel.until(head_mac.last_boundary(head_port % 4) + 3 * kUs);

        auto head_map = head_trace->maps.find(k + 1);
        if (head_map == head_trace->maps.end() || head_map->second.last_word < behind_close)
            log.error("round %d: port %d's map of frame %u %s before port %d's window closed, so its batch was not "
                      "waiting at the head", round, head_port, k + 1,
                      head_map == head_trace->maps.end() ? "missing, or ended" : "ended", behind_port);
        auto held = behind_trace->maps.find(window + 2);
        auto next = behind_trace->maps.find(window + 3);
        if (held == behind_trace->maps.end() || next == behind_trace->maps.end()) {
            log.error("round %d: port %d has no map of frame %u or %u", round, behind_port, window + 2, window + 3);
            continue;
        }
        double took = microseconds(held->second.last_word, behind_close);
        log.note("round %d: port %d's map of frame %u ended %.3f us after its window closed, generation %u, then "
                 "%u", round, behind_port, window + 2, took, held->second.header.generation,
                 next->second.header.generation);
        if (held->second.header.generation != behind_generation || took > 3.0)
            log.error("round %d: port %d's map of frame %u ended %.3f us after its window closed with generation "
                      "%u, %u expected, so the batch behind port %d's held its dispatch", round, behind_port,
                      window + 2, took, held->second.header.generation, behind_generation, head_port);
        if (next->second.header.generation != ((behind_generation + 1) & 0xFFFF))
            log.error("round %d: port %d's map of frame %u has generation %u, %u expected after its batch", round,
                      behind_port, window + 3, next->second.header.generation, (behind_generation + 1) & 0xFFFF);
        auto head_next = head_trace->maps.find(k + 2);
        if (head_next == head_trace->maps.end() ||
            head_next->second.header.generation != ((head_generation + 1) & 0xFFFF))
            log.error("round %d: port %d's map of frame %u %s, generation %u expected after its batch", round,
                      head_port, k + 2, head_next == head_trace->maps.end() ? "is missing" : "has another",
                      (head_generation + 1) & 0xFFFF);
    }
    co_await check_registers(bench, true);
}

}

void add_decided_tests(std::map<std::string, TestBody> &registry) {
    registry["lane_skew_bound"] = lane_skew_bound;
    registry["generation_after_discard"] = generation_after_discard;
    registry["window_drop_counted"] = window_drop_counted;
    registry["map_abandon_second_dispatch"] = map_abandon_second_dispatch;
    registry["batch_behind_other_port"] = batch_behind_other_port;
}

}
