#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <map>
#include <memory>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

constexpr uint16_t kEccCorrected = 0x0011;
constexpr uint32_t kAlarmCorrected = 1u << 3;
constexpr uint32_t kAlarmUncorrectable = 1u << 4;

// rising edge of SCK that carries the 32nd bit of a one-word write, from its start
constexpr Time kWriteTakesEffect = 1350 * kNs;

double microseconds(Time duration) { return static_cast<double>(duration) / 1e6; }
double microseconds(int64_t duration) { return static_cast<double>(duration) / 1e6; }

// boundaries and complete maps of one port as the MAC saw them
struct PortTimeline {
    std::map<uint32_t, Time> boundary;
    std::map<uint32_t, ReceivedMap> maps;
};

std::shared_ptr<PortTimeline> watch_port(Bench &bench, int port) {
    auto timeline = std::make_shared<PortTimeline>();
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    auto previous_map = mac.on_map;
    mac.on_map = [previous_map, timeline, q](const ReceivedMap &map) {
        previous_map(map);
        if (map.local_port == q)
            timeline->maps[map.header.frame] = map;
    };
    auto previous_boundary = mac.on_boundary;
    mac.on_boundary = [previous_boundary, timeline, q](const Boundary &event) {
        previous_boundary(event);
        if (event.local_port == q)
            timeline->boundary[event.frame] = event.time;
    };
    return timeline;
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

struct Counts {
    uint32_t maps_sent = 0;
    uint32_t misses = 0;
    uint64_t received = 0;
    uint32_t frame = 0;
};

// MAPS_SENT and DEADLINE_MISSES of a port, read a set time after one of its boundaries
// The offset must put the read after the map of the window that the boundary closed has
// reached the MAC, and the read takes 3 us. Both words are fetched in its first 2 us, and a
// counter moves at the earliest 1.5 us after a window closes, so the read may run into the
// next frame. A read that sees a map arrive is repeated a frame later.
Task<Counts> counts_after_boundary(Bench &bench, int port, Time offset) {
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    for (int attempt = 0; attempt < 4; ++attempt) {
        co_await bench.kernel.until(mac.next_boundary_estimate(q) + offset);
        uint32_t frame = mac.current_frame(q);
        uint64_t received = bench.board->maps_checked(port);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(port) + reg::kMapsSent, 2);
        if (bench.board->maps_checked(port) == received)
            co_return Counts{values[0], values[1], received, frame};
    }
    Log::get().error("port %d: no quiet read of its counters in four frames", port);
    co_return Counts{};
}

// one window of a port sweeps all 512 slots
// The batch of 512 slots is committed 2.5 us into window k, after the previous computation
// has ended, so that it is applied before window k is dispatched. The batch back
// to the provisioned slot count is committed while window k is computed, so it holds the next
// dispatch until k ends. Returns k.
Task<uint32_t> long_window(Bench &bench, int port) {
    QspiHost &host = *bench.host;
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    uint32_t k = mac.current_frame(q) + 1;
    co_await until_frame(bench, port, k);
    co_await bench.kernel.until(mac.last_boundary(q) + static_cast<Time>(2.5 * kUs));
    co_await post_register(host, port, reg::kSlotsInUse, dba::kSlots);
    co_await host.commit(port);

    co_await until_frame(bench, port, k + 1);
    co_await bench.kernel.until(mac.last_boundary(q) + 3 * kUs);
    co_await post_register(host, port, reg::kSlotsInUse, bench.setup.ports[port].config.n);
    co_await host.commit(port);
    co_return k;
}

// time from the close of window k of a port to the last word of its map
double window_time(const PortTimeline &timeline, uint32_t k) {
    auto map = timeline.maps.find(k + 2);
    auto closed = timeline.boundary.find(k + 1);
    if (map == timeline.maps.end() || closed == timeline.boundary.end())
        return NAN;
    return microseconds(static_cast<int64_t>(map->second.last_word) - static_cast<int64_t>(closed->second));
}

// Window k of port 0 sweeps 512 slots and outlasts two frames, while every other port is
// static by host and leaves the lanes free. Window k + 1 closes during k and waits. The clear
// of the half of k + 2 holds ingest of link 0 until k ends, so marker k + 3 waits in the FIFO,
// but its arrival closes k + 2 at the boundary, which drops k + 1. Its map never comes, k + 2 is
// computed after k once ingest has taken marker k + 3, and the reports of k + 1 are used by no
// later window.
Task<void> window_drop_own_overrun(Bench &bench) {
    Log &log = Log::get();
    const int port = 0;
    Mac &mac = *bench.macs[0];
    const double frame_us = bench.setup.frame_us;
    co_await bench.start();
    auto timeline = watch_port(bench, port);
    co_await bench.frames(4);

    uint32_t k = mac.current_frame(0) + 1;
    for (uint32_t frame = k + 2; frame != k + 5; ++frame)
        bench.board->excuse_frame(port, frame);
    bench.board->drop_window(port, k + 3);
    bench.board->allow_late(port, true);
    uint32_t started = co_await long_window(bench, port);
    if (started != k)
        log.error("port 0: the long window is %u, %u planned", started, k);

    // a report sent into window k + 3 while ingest holds the link
    co_await until_frame(bench, port, k + 3);
    mac.inject_report(0, k + 3, 2, 222, bench.kernel.now() + 300 * kNs);

    co_await until_frame(bench, port, k + 6);
    bench.board->allow_late(port, false);
    co_await bench.frames(4);

    // window k + 2 closes while k still runs, and k + 3 after k has ended
    double took = window_time(*timeline, k);
    log.note("port 0: window %u of 512 slots ended %.3f us after it closed", k, took);
    bool reached = took > 2 * frame_us + 2.3 && took < 3 * frame_us - 0.3;
    if (!reached)
        log.error("port 0: window %u ended %.3f us after it closed, outside %.1f to %.1f us, so the scenario was "
                  "not reached", k, took, 2 * frame_us + 2.3, 3 * frame_us - 0.3);
    if (timeline->maps.count(k + 3))
        log.error("port 0: map of frame %u reached the MAC, but window %u closed while it waited and must be dropped",
                  k + 3, k + 1);
    for (uint32_t frame : {k + 4, k + 5, k + 6})
        if (!timeline->maps.count(frame))
            log.error("port 0: no map of frame %u after the dropped window", frame);
    if (!mac.reports(0, k + 3)[2].present)
        log.error("port 0: the report of slot 2 in window %u was not sent", k + 3);
    if (!mac.reports(0, k + 1)[0].present)
        log.error("port 0: window %u held no report, so no stale report could show", k + 1);

    // one batch in each computed map
    auto generation = [&](uint32_t frame) -> int {
        auto found = timeline->maps.find(frame);
        return found == timeline->maps.end() ? -1 : found->second.header.generation;
    };
    int before = generation(k + 1), long_one = generation(k + 2), after = generation(k + 4);
    if (before < 0 || long_one != before + 1 || after != before + 2)
        log.error("port 0: generations %d, %d, %d in the maps of frames %u, %u, %u, one batch each expected", before,
                  long_one, after, k + 1, k + 2, k + 4);

    // the late map of window k is a miss
    Counts counts = co_await counts_after_boundary(bench, port, static_cast<Time>(2.6 * kUs));
    log.note("port 0: DEADLINE_MISSES %u, MAPS_SENT %u, %" PRIu64 " maps received", counts.misses, counts.maps_sent,
             bench.board->maps_since_reset(port));
    if (counts.maps_sent != bench.board->maps_since_reset(port))
        log.error("port 0: MAPS_SENT %u, the MAC received %" PRIu64 " maps", counts.maps_sent,
                  bench.board->maps_since_reset(port));
    if (reached && counts.misses < 1)
        log.error("port 0: DEADLINE_MISSES %u after the late map of frame %u", counts.misses, k + 2);

    std::array<uint32_t, dba::kPorts> misses{};
    misses[port] = counts.misses;
    RegisterExpect expect;
    expect.misses = &misses;
    expect.reporting_ports = 1u << port;
    co_await check_registers(bench, false, -1, expect);
}

// Window k of ports 4, 5, 8 and 9 sweeps 512 slots, so all four lanes are busy for more than
// a frame from their common boundary. Port 0's window W closes 2 us later, after the second
// port of each link has had its marker, and waits for a lane, and when W + 1 closes, W is dropped without a computation. No map of frame
// W + 2 comes, W + 1 is computed once a lane is free, and the reports of W are used by no
// window. The other ports close their windows late in the frame, so they wait at most once.
Task<void> window_drop_waiting(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const std::array<int, 4> busy = {4, 5, 8, 9};
    Mac &own = *bench.macs[port / 4];
    Mac &first_busy = *bench.macs[busy[0] / 4];
    co_await bench.start();
    auto timeline = watch_port(bench, port);
    std::array<std::shared_ptr<PortTimeline>, 4> busy_timelines;
    for (size_t i = 0; i < busy.size(); ++i)
        busy_timelines[i] = watch_port(bench, busy[i]);
    co_await bench.frames(4);

    // 512 slots for window k, committed while window k - 1 is computed so that they land before k
    co_await until_frame(bench, busy[0], first_busy.current_frame(busy[0] % 4) + 1);
    co_await bench.kernel.until(first_busy.last_boundary(busy[0] % 4) + kUs / 2);
    std::array<uint32_t, 4> k{};
    for (size_t i = 0; i < busy.size(); ++i) {
        k[i] = bench.macs[busy[i] / 4]->current_frame(busy[i] % 4);
        co_await post_register(host, busy[i], reg::kSlotsInUse, dba::kSlots);
        co_await host.commit(busy[i]);
        bench.board->excuse_frame(busy[i], k[i] + 2);
    }
    Time closed = first_busy.next_boundary_estimate(busy[0] % 4);
    uint32_t w = own.current_frame(port % 4);
    Time close_w = own.next_boundary_estimate(port % 4);
    if (close_w < closed + kUs || close_w > closed + 3 * kUs)
        log.error("port 0: window %u closes %.3f us after the long windows, 2 us planned", w,
                  microseconds(static_cast<int64_t>(close_w) - static_cast<int64_t>(closed)));
    bench.board->drop_window(port, w + 2);
    bench.board->excuse_frame(port, w + 2);

    // ports that wait for a lane may be late
    for (int p = 0; p < dba::kPorts; ++p)
        bench.board->allow_late(p, true);

    // back to 8 slots, committed while the long windows are computed
    co_await bench.kernel.until(closed + kUs / 2);
    for (int p : busy) {
        co_await post_register(host, p, reg::kSlotsInUse, bench.setup.ports[p].config.n);
        co_await host.commit(p);
    }
    co_await until_frame(bench, port, w + 5);
    for (int p = 0; p < dba::kPorts; ++p)
        bench.board->allow_late(p, false);
    co_await bench.frames(3);

    // the first lane came free after window W + 1 closed and before W + 2 closed
    Time freed = kNever;
    for (size_t i = 0; i < busy.size(); ++i) {
        double took = window_time(*busy_timelines[i], k[i]);
        log.note("port %d: window %u of 512 slots ended %.3f us after it closed", busy[i], k[i], took);
        auto boundary = busy_timelines[i]->boundary.find(k[i] + 1);
        if (took > 0 && boundary != busy_timelines[i]->boundary.end())
            freed = std::min(freed, boundary->second + static_cast<Time>(took * kUs));
    }
    auto boundary = [&](uint32_t frame) -> Time {
        auto found = timeline->boundary.find(frame);
        return found == timeline->boundary.end() ? 0 : found->second;
    };
    Time close_next = boundary(w + 2), close_after = boundary(w + 3);
    if (freed == kNever || freed < close_next + kUs / 5 || freed + kUs / 5 > close_after)
        log.error("port 0: the first lane came free %.3f us after window %u closed, so the scenario was not reached",
                  freed == kNever ? NAN : microseconds(static_cast<int64_t>(freed) - static_cast<int64_t>(close_next)),
                  w + 1);
    else
        log.note("port 0: window %u closed %.3f us before the first lane came free", w + 1,
                 microseconds(static_cast<int64_t>(freed) - static_cast<int64_t>(close_next)));

    if (timeline->maps.count(w + 2))
        log.error("port 0: map of frame %u reached the MAC, but window %u was still waiting for a lane when window "
                  "%u closed", w + 2, w, w + 1);
    for (uint32_t frame : {w + 1, w + 3, w + 4})
        if (!timeline->maps.count(frame))
            log.error("port 0: no map of frame %u", frame);
    if (!own.reports(port % 4, w)[0].present)
        log.error("port 0: window %u held no report, so no stale report could show", w);

    // MAPS_SENT counts only maps; whether a dropped window counts as a miss is left open
    Counts counts = co_await counts_after_boundary(bench, port, static_cast<Time>(4 * kUs));
    log.note("port 0: DEADLINE_MISSES %u, MAPS_SENT %u, %" PRIu64 " maps received", counts.misses, counts.maps_sent,
             bench.board->maps_since_reset(port));
    if (counts.maps_sent != bench.board->maps_since_reset(port))
        log.error("port 0: MAPS_SENT %u, the MAC received %" PRIu64 " maps", counts.maps_sent,
                  bench.board->maps_since_reset(port));

    // the long windows' own maps were late; every count stands from here on
    std::array<uint32_t, dba::kPorts> misses{};
    for (int p = 0; p < dba::kPorts; ++p) {
        std::vector<uint32_t> value = co_await host.read(reg::port_base(p) + reg::kDeadlineMisses, 1);
        misses[p] = value[0];
    }
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, false, -1, expect);
}

// Window k of port 0 is static by host and gets all 512 slots, each with a record, so its map
// holds the transmitter of link 0 for 17 us, more than a frame. Ports 1 to 3 are static by
// host with a lead of a frame less 10 engine cycles, so every map they compute is a miss,
// sent or not. A map still waiting behind the long one when its port is dispatched again is
// dropped, and DEADLINE_MISSES of its own port must count it, while MAPS_SENT counts only the
// maps the MAC received.
Task<void> map_drop_counted(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const std::array<int, 4> ports = {0, 1, 2, 3};
    const Time quiet = 3 * kUs;
    Mac &mac = *bench.macs[0];
    for (int port = 1; port < 4; ++port)
        bench.board->allow_late(port, true);
    co_await bench.start();
    auto timeline = watch_port(bench, 0);
    co_await bench.frames(4);

    std::array<Counts, 4> first{};
    for (int port : ports)
        first[port] = co_await counts_after_boundary(bench, port, quiet);

    // a static sweep takes a third of a frame, so the window does not outlast its frame
    uint32_t k = mac.current_frame(0) + 1;
    bench.board->allow_late(0, true);
    bench.board->disturb(0, 6 * bench.frame());
    co_await until_frame(bench, 0, k);
    co_await bench.kernel.until(mac.last_boundary(0) + static_cast<Time>(2.5 * kUs));
    co_await post_register(host, 0, reg::kSlotsInUse, dba::kSlots);
    co_await post_register(host, 0, reg::kModeControl, bench.mode_control(0) | 1);
    co_await host.commit(0);
    co_await until_frame(bench, 0, k + 1);
    co_await bench.kernel.until(mac.last_boundary(0) + kUs);
    co_await post_register(host, 0, reg::kSlotsInUse, bench.setup.ports[0].config.n);
    co_await post_register(host, 0, reg::kModeControl, bench.mode_control(0));
    co_await host.commit(0);
    co_await until_frame(bench, 0, k + 7);

    std::array<Counts, 4> second{};
    for (int port : ports)
        second[port] = co_await counts_after_boundary(bench, port, quiet);
    auto long_map = timeline->maps.find(k + 2);
    if (long_map == timeline->maps.end() || long_map->second.payloads.size() != dba::kSlots + 2)
        log.error("port 0: no map of frame %u with 512 records", k + 2);
    else
        log.note("port 0: map of frame %u with 512 records from %.3f to %.3f us after window %u closed", k + 2,
                 microseconds(static_cast<int64_t>(long_map->second.first_word) -
                              static_cast<int64_t>(timeline->boundary[k + 1])),
                 window_time(*timeline, k), k);

    // every map a port computes is a miss once it is dropped or late
    int64_t dropped_total = 0;
    for (int port : ports) {
        uint32_t windows = second[port].frame - first[port].frame;
        uint32_t sent = second[port].maps_sent - first[port].maps_sent;
        uint32_t misses = second[port].misses - first[port].misses;
        uint64_t received = second[port].received - first[port].received;
        int64_t dropped = static_cast<int64_t>(windows) - static_cast<int64_t>(received);
        dropped_total += dropped;
        log.note("port %d: %u windows closed, %" PRIu64 " maps received, MAPS_SENT +%u, DEADLINE_MISSES +%u", port,
                 windows, received, sent, misses);
        if (sent != received)
            log.error("port %d: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", port, sent, received);
        if (port != 0 && misses != windows)
            log.error("port %d: DEADLINE_MISSES moved by %u over %u computed maps, %" PRIu64 " sent and %" PRId64
                      " dropped, each a miss", port, misses, windows, received, dropped);
        if (port != 0 && dropped < 1)
            log.error("port %d: no map was dropped behind the long map, so the scenario was not reached", port);
        // port 0 keeps its lead: the long map is late, and the map after it may be
        if (port == 0 && (misses < dropped + 1 || misses > dropped + 2))
            log.error("port 0: DEADLINE_MISSES moved by %u with %" PRId64 " maps dropped and the map of frame %u "
                      "late, %" PRId64 " or %" PRId64 " expected", misses, dropped, k + 2, dropped + 1, dropped + 2);
    }

    // the provisioned lead again, after which nothing counts
    const uint32_t lead = bench.setup.ports[0].lead_cycles;
    for (int port = 1; port < 4; ++port) {
        co_await host.write_one(reg::port_base(port) + reg::kLeadTime, lead);
        bench.board->set_lead(port, lead);
    }
    co_await bench.frames(2);
    for (int port : ports)
        bench.board->allow_late(port, false);
    std::array<uint32_t, dba::kPorts> misses{};
    for (int port : ports)
        misses[port] = (co_await counts_after_boundary(bench, port, quiet)).misses;
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    expect.reporting_ports = 0xFF1;
    co_await check_registers(bench, false, -1, expect);
}

// A transmitter reset in the middle of the 258-word map of port 0 abandons that map. It must
// count once in DEADLINE_MISSES of port 0 and not in MAPS_SENT, while the maps discarded
// during the reset and the training after it count in neither, on every port.
Task<void> map_abandon_counted(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    auto timeline = watch_port(bench, 0);
    co_await bench.frames(3);

    // quiet reads: port 0's map ends about 16 us after its boundary, and the maps of ports 1 to 3
    // wait behind it until about 6.5 us after theirs
    auto quiet = [](int port) { return static_cast<Time>((port == 0 ? 17.0 : 8.0) * kUs); };
    std::array<Counts, 4> first{};
    for (int port = 0; port < 4; ++port)
        first[port] = co_await counts_after_boundary(bench, port, quiet(port));

    // where the map of port 0 runs in its frame
    uint32_t frame = mac.current_frame(0);
    auto last = timeline->maps.find(frame);
    auto closed = timeline->boundary.find(frame - 1);
    if (last == timeline->maps.end() || closed == timeline->boundary.end()) {
        log.error("port 0: no map of frame %u to time the reset by", frame);
        co_return;
    }
    Time header = last->second.first_word - closed->second;
    Time trailer = last->second.last_word - closed->second;
    log.note("port 0: map of %zu words from %.3f to %.3f us after the boundary", last->second.payloads.size(),
             microseconds(header), microseconds(trailer));

    auto cut = std::make_shared<std::vector<ReceivedMap>>();
    auto previous = mac.on_cut;
    mac.on_cut = [previous, cut](const ReceivedMap &map) {
        if (previous)
            previous(map);
        cut->push_back(map);
    };

    // reset in the middle of the next map, held 2 us
    co_await until_frame(bench, 0, frame + 1);
    Time middle = mac.last_boundary(0) + (header + trailer) / 2;
    co_await bench.kernel.until(middle - kWriteTakesEffect);
    bench.board->transmitter_reset(link, true);
    co_await host.write_one(reg::kControl, 1u << (4 + link));
    co_await bench.kernel.delay(2 * kUs);
    co_await host.write_one(reg::kControl, 0);
    bench.board->transmitter_reset(link, false);
    if (!co_await bench.links_up(2 * bench.frame()))
        log.error("link %d did not come back after its transmitter reset", link);
    co_await bench.frames(3);

    if (cut->size() != 1) {
        log.error("link %d: %zu maps cut at the MAC by the reset, one expected", link, cut->size());
    } else {
        const ReceivedMap &map = cut->front();
        size_t records = map.payloads.size() - 1;
        log.note("port %d: map of frame %u cut by the reset after %zu records", 4 * link + map.local_port,
                 map.header.frame, records);
        if (map.local_port != 0 || map.header.frame != frame + 2 || records == 0 || records >= 256)
            log.error("the reset cut the map of port %d frame %u after %zu records, the middle of port 0's map of "
                      "frame %u planned", 4 * link + map.local_port, map.header.frame, records, frame + 2);
    }
    if (timeline->maps.count(frame + 2))
        log.error("port 0: the map of frame %u reached the MAC whole after it was abandoned", frame + 2);

    std::array<uint32_t, dba::kPorts> misses{};
    for (int port = 0; port < 4; ++port) {
        Counts second = co_await counts_after_boundary(bench, port, quiet(port));
        uint32_t sent = second.maps_sent - first[port].maps_sent;
        uint32_t missed = second.misses - first[port].misses;
        uint64_t received = second.received - first[port].received;
        uint32_t expected = port == 0 ? 1 : 0;
        log.note("port %d: %u windows closed, %" PRIu64 " maps received, MAPS_SENT +%u, DEADLINE_MISSES +%u", port,
                 second.frame - first[port].frame, received, sent, missed);
        if (sent != received)
            log.error("port %d: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", port, sent, received);
        if (missed != expected)
            log.error("port %d: DEADLINE_MISSES moved by %u, %u expected for %s", port, missed, expected,
                      port == 0 ? "the abandoned map" : "maps discarded during the reset and training");
        misses[port] = second.misses;
    }
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, false, -1, expect);
}

// Flywheel of port 0, probed by losing a marker: the flywheel closes the window a period and
// a guard time after the last marker, and the map of that window arrives that much later.
// One marker far from its prediction must not move the period, and three that agree must
// replace it.
Task<void> flywheel_outlier(Bench &bench) {
    Log &log = Log::get();
    const int port = 0;
    Mac &mac = *bench.macs[0];
    const double frame_us = bench.setup.frame_us;
    co_await bench.start();
    auto timeline = watch_port(bench, port);
    co_await bench.frames(3);

    // last word of the map of frame m + 1 after boundary m, with marker m lost or not
    auto offset = [&](uint32_t m) -> double {
        auto map = timeline->maps.find(m + 1);
        auto boundary = timeline->boundary.find(m);
        if (map == timeline->maps.end() || boundary == timeline->boundary.end())
            return NAN;
        return microseconds(static_cast<int64_t>(map->second.last_word) - static_cast<int64_t>(boundary->second));
    };
    auto probe = [&](uint32_t m) -> Task<double> {
        mac.corrupt_marker(0, m);
        co_await until_frame(bench, port, m + 1);
        co_await bench.kernel.until(mac.last_boundary(0) + static_cast<Time>(0.8 * mac.frame_ps()));
        co_return offset(m);
    };

    uint32_t now = mac.current_frame(0);
    double first = co_await probe(now + 2);
    double second = co_await probe(now + 6);
    double normal = offset(now + 4);
    double base = (first + second) / 2;
    log.note("port 0: map %.3f us after a marker, %.3f and %.3f us after a lost one", normal, first, second);
    if (!(std::fabs(first - second) < 0.2) || !(base - normal > 1.5 && base - normal < 2.6))
        log.error("port 0: maps %.3f and %.3f us after lost markers and %.3f us after a marker, so the probe does "
                  "not see the flywheel close a guard time late", first, second, normal);

    // one boundary half a frame early, then a lost marker
    co_await until_frame(bench, port, now + 9);
    uint32_t early = now + 10;
    mac.move_boundary(0, -frame_us / 2);
    double after_outlier = co_await probe(early + 1);
    log.note("port 0: boundary %u %.1f us early, then a lost marker: map %.3f us after it", early, frame_us / 2,
             after_outlier);
    if (!(std::fabs(after_outlier - base) < 0.4))
        log.error("port 0: map %.3f us after the lost marker that followed an outlier, %.3f us before it, so one "
                  "marker far from its prediction moved the flywheel period", after_outlier, base);

    // the link's frames shorten by a fifth for good; three outliers agree and replace the period
    co_await bench.frames(3);
    uint32_t changed = mac.current_frame(0);
    double shorter = 0.8 * frame_us;
    mac.set_frame_us(shorter);
    double replaced = co_await probe(changed + 6);
    log.note("port 0: frames of %.1f us from boundary %u, then a lost marker: map %.3f us after it", shorter,
             changed + 1, replaced);
    if (!(std::fabs(replaced - base) < 0.4))
        log.error("port 0: map %.3f us after the lost marker five frames into %.1f us frames, %.3f us with the "
                  "old period, so three agreeing outliers did not replace the period", replaced, shorter, base);

    co_await bench.frames(4);
    co_await check_registers(bench, false);
}

// ECC_CORRECTED and ECC_UNCORRECT together
Task<std::array<uint32_t, 2>> ecc_counts(QspiHost &host) {
    std::vector<uint32_t> values = co_await host.read(kEccCorrected, 2);
    co_return std::array<uint32_t, 2>{values[0], values[1]};
}

Task<void> expect_table_word(Bench &bench, uint32_t table, int port, int slot, uint64_t expected, bool error) {
    QspiHost::TableResult result =
        co_await bench.host->table_read(table, static_cast<uint32_t>(dba::kSlots * port + slot));
    if (result.timed_out || result.error != error || result.data != expected)
        Log::get().error("port %d slot %d %s word read %s%s0x%016" PRIx64 ", %s0x%016" PRIx64 " expected", port, slot,
                         table == reg::kTableId ? "ID" : "SLA", result.timed_out ? "timed out " : "",
                         result.error ? "error " : "", result.data, error ? "error " : "", expected);
}

// Single-bit errors planted at preload: the ID word of port 1 slot 2 and the SLA word of port
// 6 slot 5, which lanes read, and the SLA word of port 3 slot 40, which only the host reads.
// The first read of each corrects it, counts it once and writes the corrected word back, so
// later reads count nothing. Grants come from the corrected words.
Task<void> ecc_corrected_words(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const dba::PortState &port1 = bench.board->state(1);
    const dba::PortState &port3 = bench.board->state(3);
    const dba::PortState &port6 = bench.board->state(6);
    co_await bench.start();
    co_await bench.frames(3);

    std::array<uint32_t, 2> lanes = co_await ecc_counts(host);
    if (lanes[0] != 2 || lanes[1] != 0)
        log.error("ECC_CORRECTED %u ECC_UNCORRECT %u after the lanes read two words with one bad bit, 2 and 0 "
                  "expected", lanes[0], lanes[1]);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if ((alarm & (kAlarmCorrected | kAlarmUncorrectable)) != kAlarmCorrected)
        log.error("ALARM 0x%08x after corrected errors only, bit 3 set and bit 4 clear expected", alarm);

    // the host's first read corrects and counts, the second finds the word repaired
    uint64_t host_word = dba::pack_sla(port3.sla[40]);
    co_await expect_table_word(bench, reg::kTableSla, 3, 40, host_word, false);
    std::array<uint32_t, 2> after_host = co_await ecc_counts(host);
    co_await expect_table_word(bench, reg::kTableSla, 3, 40, host_word, false);
    std::array<uint32_t, 2> after_second = co_await ecc_counts(host);
    if (after_host[0] != lanes[0] + 1 || after_second[0] != after_host[0])
        log.error("ECC_CORRECTED %u, %u and %u before and after two host reads of a word with one bad bit, one count "
                  "expected", lanes[0], after_host[0], after_second[0]);

    // the words the lanes corrected read back clean
    co_await expect_table_word(bench, reg::kTableId, 1, 2, dba::pack_id(port1.id[2]), false);
    co_await expect_table_word(bench, reg::kTableSla, 6, 5, dba::pack_sla(port6.sla[5]), false);

    co_await host.write_one(reg::kAlarm, kAlarmCorrected);
    co_await bench.frames(4);
    std::array<uint32_t, 2> later = co_await ecc_counts(host);
    alarm = co_await host.read_one(reg::kAlarm);
    if (later[0] != after_second[0] || later[1] != 0)
        log.error("ECC_CORRECTED %u ECC_UNCORRECT %u four frames after %u, so a corrected word was not written back",
                  later[0], later[1], after_second[0]);
    if (alarm & (kAlarmCorrected | kAlarmUncorrectable))
        log.error("ALARM 0x%08x four frames after bit 3 was cleared, with every planted error corrected", alarm);

    RegisterExpect expect;
    expect.ecc_corrected = 3;
    co_await check_registers(bench, true, -1, expect);
}

// Two check bits of the SLA word of port 9 slot 41 flipped at preload, a slot no lane reads.
// Every host read of it completes with error = 1, counts in ECC_UNCORRECT and sets alarm bit
// 4, and the word is never taken as corrected. With +uncorrectable_data the data returned
// must also be the stored data, whose bits are all intact.
Task<void> ecc_uncorrectable_word(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const dba::PortState &port9 = bench.board->state(9);
    const bool check_data = bench.options.flag("uncorrectable_data");
    co_await bench.start();
    co_await bench.frames(2);

    std::array<uint32_t, 2> clean = co_await ecc_counts(host);
    if (clean[0] != 0 || clean[1] != 0)
        log.error("ECC_CORRECTED %u ECC_UNCORRECT %u before the bad word was read", clean[0], clean[1]);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, kAlarmUncorrectable);

    uint64_t stored = dba::pack_sla(port9.sla[41]);
    for (uint32_t reads = 1; reads <= 2; ++reads) {
        QspiHost::TableResult result = co_await host.table_read(reg::kTableSla, dba::kSlots * 9 + 41);
        if (result.timed_out || !result.error)
            log.error("port 9 slot 41 SLA word with two bad check bits read %s, error %d", result.timed_out ? "timed out"
                      : "done", result.error);
        if (result.data != stored)
            (check_data ? log.error("port 9 slot 41 SLA word with two bad check bits read 0x%016" PRIx64 ", the "
                                    "stored data 0x%016" PRIx64 " expected", result.data, stored)
                        : log.note("port 9 slot 41 SLA word with two bad check bits read 0x%016" PRIx64 ", stored "
                                   "0x%016" PRIx64, result.data, stored));
        std::array<uint32_t, 2> counts = co_await ecc_counts(host);
        uint32_t alarm = co_await host.read_one(reg::kAlarm);
        co_await bench.kernel.delay(kUs);
        if (counts[0] != 0 || counts[1] != reads)
            log.error("ECC_CORRECTED %u ECC_UNCORRECT %u after %u reads of a word with two bad check bits, 0 and %u "
                      "expected", counts[0], counts[1], reads, reads);
        if ((alarm & (kAlarmCorrected | kAlarmUncorrectable)) != kAlarmUncorrectable)
            log.error("ALARM 0x%08x after an uncorrectable read, bit 4 set and bit 3 clear expected", alarm);
        if (bench.top.irq_n != 0)
            log.error("irq_n high with ALARM 0x%08x and only bit 4 unmasked", alarm);
        co_await host.write_one(reg::kAlarm, kAlarmUncorrectable);
    }

    // the error bit belongs to each command alone
    co_await expect_table_word(bench, reg::kTableSla, 9, 0, dba::pack_sla(port9.sla[0]), false);
    co_await host.write_one(reg::kAlarmMask, 0);
    co_await bench.frames(2);

    RegisterExpect expect;
    expect.ecc_uncorrectable = 2;
    co_await check_registers(bench, true, -1, expect);
}

// Port 2 at the limits of its fields: CAPACITY and BURST_OVERHEAD written above their range,
// demands of 2^24 - 1 and past 16 and 18 bits, and a demand below the fixed grant, whose
// unmet demand must stay at zero. Slots 0 and 5 have the largest maximum, 2^18 - 1 quarter
// words, and no fixed or assured rate, so in three frames of four their unmet demand is
// 65,536 words, one more than any grant can hold.
Task<void> unmet_demand_limits(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 2;
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    co_await bench.start();
    co_await bench.frames(2);

    co_await post_register(host, port, reg::kCapacity, 70000);
    co_await post_register(host, port, reg::kBurstOverhead, 300);
    co_await host.commit(port);
    co_await post_register(host, 11, reg::kSlotsInUse, 0);
    co_await host.commit(11);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain");
    co_await bench.frames(1);
    std::vector<uint32_t> fields = co_await host.read(reg::port_base(port) + reg::kCapacity, 2);
    uint32_t slots = co_await host.read_one(reg::port_base(11) + reg::kSlotsInUse);
    if (fields[0] != 0xFFFF || fields[1] != 0xFF || slots != 1)
        log.error("CAPACITY %u and BURST_OVERHEAD %u of port %d after writes of 70000 and 300, N_SLOTS %u of port 11 "
                  "after a write of 0; 65535, 255 and 1 expected", fields[0], fields[1], port, slots);

    // demands sent late in every window, after the MAC's own reports of those slots
    const std::array<std::pair<uint16_t, uint32_t>, 6> demands = {
        {{0, 0xFFFFFF}, {1, 0x10005}, {2, 0x40003}, {3, 2}, {4, 0xFFFFFF}, {5, 0x800000}}};
    auto seen = std::make_shared<int>(0);
    Mac *link = &mac;
    bench.board->on_checked = [seen, link, q, port](int p, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (p != port)
            return;
        std::array<dba::Report, dba::kSlots> reports = link->reports(q, frame - 2);
        if (!reports[3].present || reports[3].demand != 2 || reports[1].demand != 0x10005)
            return;
        std::array<uint32_t, dba::kSlots> granted{};
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            granted[grant.slot] = grant.size;
        }
        ++*seen;
        if (granted[3] != 42)
            Log::get().error("port %d frame %u slot 3: %u words for a demand of 2 below its fixed 40, 42 expected",
                             port, frame, granted[3]);
        if (granted[1] < 100)
            Log::get().error("port %d frame %u slot 1: %u words for a demand of 0x10005 with 100 assured", port,
                             frame, granted[1]);
        if (granted[2] <= 3)
            Log::get().error("port %d frame %u slot 2: %u words for a demand of 0x40003", port, frame, granted[2]);
    };
    for (int window = 0; window < 8; ++window) {
        uint32_t frame = mac.current_frame(q) + 1;
        co_await until_frame(bench, port, frame);
        Time due = mac.last_boundary(q) + static_cast<Time>(0.97 * mac.frame_ps());
        for (auto [slot, demand] : demands)
            mac.inject_report(q, frame, slot, demand, due);
    }
    co_await bench.frames(3);
    bench.board->on_checked = nullptr;
    log.note("port %d: %d maps from windows with the planted demands", port, *seen);
    if (*seen < 5)
        log.error("port %d: %d maps from windows with the planted demands, at least 5 expected", port, *seen);

    // port 11 rejected the reports of slots past its one slot
    co_await post_register(host, 11, reg::kSlotsInUse, bench.setup.ports[11].config.n);
    co_await host.commit(11);
    co_await bench.frames(3);
    co_await check_registers(bench, false);
}

// Idle slots that are never granted: poll_age must stop at 255 on a dynamic port with polling
// off and on a static port, and a port polling at the largest interval, 255, polls in the
// 256th frame without a grant.
Task<void> poll_age_limit(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int idle = 7;
    const std::array<int, 2> saturating = {0, 8};
    const int polling = 4;
    struct Seen {
        int maps = 0;
        int polls = 0;
        int first_poll = -1;
        int grants = 0;
    };
    auto seen = std::make_shared<std::array<Seen, dba::kPorts>>();
    bench.board->on_checked = [seen, idle](int port, uint32_t, const std::vector<uint64_t> &payloads) {
        Seen &own = (*seen)[port];
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            if (grant.slot != idle)
                continue;
            ++own.grants;
            if (grant.poll && own.polls++ == 0)
                own.first_poll = own.maps;
        }
        ++own.maps;
    };
    co_await bench.start();
    co_await bench.frames(bench.setup.frames);

    for (int round = 0; round < 2; ++round) {
        for (int port : saturating) {
            QspiHost::TableResult word =
                co_await host.table_read(reg::kTableContext, static_cast<uint32_t>(dba::kSlots * port + idle));
            dba::Context context = dba::unpack_context(word.data);
            uint64_t model = dba::pack_context(bench.board->state(port).context[idle]);
            log.note("port %d slot %d: context 0x%016" PRIx64 ", poll_age %u after %d maps", port, idle, word.data,
                     context.poll_age, (*seen)[port].maps);
            if (word.timed_out || word.error || context.poll_age != 255 || word.data != model)
                log.error("port %d slot %d: context read %s0x%016" PRIx64 " with poll_age %u after %d frames without a "
                          "grant, 0x%016" PRIx64 " with poll_age 255 expected", port, idle,
                          word.error || word.timed_out ? "failed " : "", word.data, context.poll_age,
                          (*seen)[port].maps, model);
            if ((*seen)[port].grants != 0)
                log.error("port %d slot %d: %d grants to a slot with no rate and no report", port, idle,
                          (*seen)[port].grants);
        }
        co_await bench.frames(3);
    }

    const Seen &poll = (*seen)[polling];
    log.note("port %d slot %d: %d polling grants, the first in map %d", polling, idle, poll.polls, poll.first_poll);
    if (poll.polls == 0 || poll.first_poll < 250)
        log.error("port %d slot %d: %d polling grants, the first in map %d, one after 255 frames without a grant "
                  "expected", polling, idle, poll.polls, poll.first_poll);
    bench.board->on_checked = nullptr;

    RegisterExpect expect;
    expect.reporting_ports = (1u << 0) | (1u << polling);
    co_await check_registers(bench, true, -1, expect);
}

}

void add_engine_tests(std::map<std::string, TestBody> &registry) {
    registry["window_drop_own_overrun"] = window_drop_own_overrun;
    registry["window_drop_waiting"] = window_drop_waiting;
    registry["map_drop_counted"] = map_drop_counted;
    registry["map_abandon_counted"] = map_abandon_counted;
    registry["flywheel_outlier"] = flywheel_outlier;
    registry["ecc_corrected_words"] = ecc_corrected_words;
    registry["ecc_uncorrectable_word"] = ecc_uncorrectable_word;
    registry["unmet_demand_limits"] = unmet_demand_limits;
    registry["poll_age_limit"] = poll_age_limit;
}

}
