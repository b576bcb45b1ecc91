#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

// rising edge of SCK that carries the 32nd bit of a one-word write, from its start
constexpr Time kWriteTakesEffect = 1350 * kNs;

// read lag of MAPS_SENT after the last beat of a trailer, interface chapter
constexpr Time kMapsSentLag = 1440 * kNs;

constexpr Time kRelock = 200 * kUs;

double microseconds(int64_t duration) { return static_cast<double>(duration) / 1e6; }

uint64_t probe_word(const VlWide<24> &wide, int index) {
    return (static_cast<uint64_t>(wide[2 * index + 1]) << 32) | wide[2 * index];
}

// boundaries, headers and whole maps of every port as the MAC models saw them
struct Timeline {
    std::array<std::map<uint32_t, Time>, dba::kPorts> boundary;
    std::array<std::map<uint32_t, Time>, dba::kPorts> header;
    std::array<std::map<uint32_t, ReceivedMap>, dba::kPorts> maps;
    std::array<uint64_t, dba::kPorts> whole{};
    std::array<Time, dba::kPorts> last_whole{};
};

std::shared_ptr<Timeline> watch(Bench &bench) {
    auto timeline = std::make_shared<Timeline>();
    Kernel *kernel = &bench.kernel;
    for (auto &mac : bench.macs) {
        auto previous_map = mac->on_map;
        mac->on_map = [previous_map, timeline](const ReceivedMap &map) {
            previous_map(map);
            int port = 4 * map.link + map.local_port;
            timeline->maps[port][map.header.frame] = map;
            ++timeline->whole[port];
            timeline->last_whole[port] = map.last_word;
        };
        auto previous_boundary = mac->on_boundary;
        mac->on_boundary = [previous_boundary, timeline](const Boundary &event) {
            previous_boundary(event);
            timeline->boundary[4 * event.link + event.local_port][event.frame] = event.time;
        };
        auto previous_header = mac->on_header;
        mac->on_header = [previous_header, timeline, kernel](int link, const dba::MapHeader &header) {
            if (previous_header)
                previous_header(link, header);
            timeline->header[4 * link + header.port].emplace(header.frame, kernel->now());
        };
    }
    return timeline;
}

Task<void> until_frame(Bench &bench, int port, uint32_t frame) {
    const Mac &mac = *bench.macs[port / 4];
    while (frames_after(frame, mac.current_frame(port % 4)) > 0)
        co_await bench.kernel.delay(kUs / 10);
}

Task<std::array<uint32_t, dba::kPorts>> port_counters(Bench &bench, uint16_t offset) {
    std::array<uint32_t, dba::kPorts> values{};
    for (int port = 0; port < dba::kPorts; ++port)
        values[port] = co_await bench.host->read_one(static_cast<uint16_t>(reg::port_base(port) + offset));
    co_return values;
}

// MAPS_SENT of a port against the maps the MAC received whole. The read starts once the port's
// last map has been at the MAC for longer than the read lag, and is taken again when a map of
// the port completes during it.
Task<void> check_maps_sent(Bench &bench, std::shared_ptr<Timeline> timeline, int port, const char *when) {
    Log &log = Log::get();
    for (int attempt = 0; attempt < 40; ++attempt) {
        Time quiet = timeline->last_whole[port] + kMapsSentLag + 200 * kNs;
        if (bench.kernel.now() < quiet)
            co_await bench.kernel.until(quiet);
        uint64_t received = timeline->whole[port];
        uint32_t value = co_await bench.host->read_one(static_cast<uint16_t>(reg::port_base(port) + reg::kMapsSent));
        if (timeline->whole[port] != received)
            continue;
        if (value != static_cast<uint32_t>(received))
            log.error("port %d %s: MAPS_SENT %u, the MAC received %" PRIu64 " maps whole", port, when, value,
                      received);
        co_return;
    }
    log.error("port %d %s: no read of MAPS_SENT in 40 attempts without a map of the port arriving", port, when);
}

// link counters that must not move in the marker tests
Task<void> check_link_counters(Bench &bench, int link) {
    Log &log = Log::get();
    uint32_t dropped = co_await bench.host->read_one(static_cast<uint16_t>(0x000B + link));
    uint32_t format = co_await bench.host->read_one(static_cast<uint16_t>(0x000E + link));
    if (dropped != 0 || format != 0)
        log.error("link %d: RX_DROPPED %u and FORMAT_ERROR %u, both 0 expected", link, dropped, format);
}

// maps of the frames in [first, last] that never reached the MAC whole
int maps_missing(const Timeline &timeline, int port, uint32_t first, uint32_t last) {
    int missing = 0;
    for (uint32_t frame = first; frames_after(frame, last) <= 0; ++frame)
        if (!timeline.maps[port].count(frame))
            ++missing;
    return missing;
}

// the map of a frame reached the MAC whole before the boundary of that frame
void expect_map(const Timeline &timeline, int port, uint32_t frame, const char *what) {
    Log &log = Log::get();
    auto map = timeline.maps[port].find(frame);
    auto boundary = timeline.boundary[port].find(frame);
    if (map == timeline.maps[port].end())
        log.error("port %d: no map of frame %u, %s", port, frame, what);
    else if (boundary != timeline.boundary[port].end() && map->second.last_word > boundary->second)
        log.error("port %d: map of frame %u reached the MAC %.3f us after its boundary, %s", port, frame,
                  microseconds(static_cast<int64_t>(map->second.last_word - boundary->second)), what);
}

// DEADLINE_MISSES of the marker tests: the burst port between the windows whose maps never came
// and every window that the bursts closed before their last, the other ports unchanged; returns
// the counts that the final register check expects
Task<std::array<uint32_t, dba::kPorts>> check_marker_misses(Bench &bench, int port,
                                                            const std::array<uint32_t, dba::kPorts> &before,
                                                            int missing, int closed) {
    Log &log = Log::get();
    std::array<uint32_t, dba::kPorts> after = co_await port_counters(bench, reg::kDeadlineMisses);
    uint32_t moved = after[port] - before[port];
    log.note("port %d: DEADLINE_MISSES +%u, %d maps of burst windows never reached the MAC, %d windows closed "
             "before the last marker of a burst",
             port, moved, missing, closed);
    if (moved < static_cast<uint32_t>(missing) || moved > static_cast<uint32_t>(closed))
        log.error("port %d: DEADLINE_MISSES moved by %u, between %d (windows without a map) and %d (windows closed "
                  "before the last marker of a burst) expected",
                  port, moved, missing, closed);
    std::array<uint32_t, dba::kPorts> expected = before;
    expected[port] = after[port];
    co_return expected;
}

// Markers of one port in consecutive words: once marker f of frames k + 1 to k + m - 1 has left,
// the MAC moves boundary f + 1 to the next cycle, so markers k + 1 to k + m leave in consecutive
// words (three words are 6.7 engine cycles). Moving the boundary after the marker has left keeps
// a marker from being overwritten by the next boundary while a status word or another port's
// marker goes first. Windows k to k + m - 1 carry no reports, so whether the
// design computes or drops the ones before the last leaves the model's state as it was. The
// window that the last marker closes must give its map on time, the reports sent in the window
// that it opens must be taken for that window, and no other port may see the burst.
Task<void> markers_consecutive(Bench &bench) {
    Log &log = Log::get();
    const int port = static_cast<int>(bench.options.number("port", 5));
    const int rounds = static_cast<int>(bench.options.number("rounds", 6));
    const auto markers = static_cast<uint32_t>(bench.options.number("markers", 3));
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    auto timeline = watch(bench);
    auto sent = std::make_shared<std::map<uint32_t, Time>>();
    auto pull_after = std::make_shared<std::pair<uint32_t, uint32_t>>(1, 0);
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    const double frame_us = mac.frame_ps() / 1e6;
    auto previous_marker = mac.on_marker;
    mac.on_marker = [=](int link, int local_port, uint32_t frame) {
        previous_marker(link, local_port, frame);
        if (local_port != q)
            return;
        (*sent)[frame] = kernel->now();
        if (frames_after(frame, pull_after->first) >= 0 && frames_after(frame, pull_after->second) <= 0)
            own->move_boundary(q, -frame_us);
    };
    co_await bench.start();
    co_await bench.frames(3);
    std::array<uint32_t, dba::kPorts> before = co_await port_counters(bench, reg::kDeadlineMisses);

    int missing = 0, closed = 0;
    for (int round = 0; round < rounds; ++round) {
        // windows muted from their start, one frame ahead
        co_await until_frame(bench, port, mac.current_frame(q) + 1);
        co_await bench.kernel.delay(bench.frame() * 3 / 10);
        const uint32_t k = mac.current_frame(q) + 1;
        const uint32_t last = k + markers;
        for (uint32_t window = k; window != last; ++window)
            mac.mute_window(q, window);
        for (uint32_t frame = k + 2; frame != last + 1; ++frame)
            bench.board->excuse_frame(port, frame);
        *pull_after = {k + 1, last - 1};

        // window closes that the scheduler makes from the first marker of the burst on
        co_await until_frame(bench, port, k + 1);
        uint64_t close = probe_word(bench.top.probe_close_time, port);
        int closes = 0;
        for (Time until = bench.kernel.now() + 15 * kUs; bench.kernel.now() < until;) {
            co_await bench.kernel.delay(20 * kNs);
            uint64_t seen = probe_word(bench.top.probe_close_time, port);
            closes += seen != close ? 1 : 0;
            close = seen;
        }
        const Time burst = mac.last_boundary(q);
        const Time first = timeline->boundary[port][k + 1];
        co_await bench.kernel.delay(kUs);
        for (uint32_t frame = k + 1; frame != last + 1; ++frame)
            if (!sent->count(frame))
                log.error("round %d: the MAC did not send marker %u of port %d", round, frame, port);
        const Time spread = sent->count(last) && sent->count(k + 1) ? (*sent)[last] - (*sent)[k + 1] : 0;
        for (uint16_t slot = 0; slot < 4; ++slot)
            mac.inject_report(q, last, slot, 120u + 40u * slot + static_cast<uint32_t>(round),
                              burst + bench.frame() * 4 / 10 + slot * kUs / 5);

        co_await until_frame(bench, port, last + 3);
        co_await bench.kernel.delay(bench.frame() / 2);
        int round_missing = maps_missing(*timeline, port, k + 2, last);
        missing += round_missing;
        closed += static_cast<int>(markers) - 1;
        log.note("round %d: boundaries %u to %u of port %d within %.3f us, markers sent within %.3f us, %d window "
                 "closes in the 15 us after the first, maps of frames %u to %u: %d never came",
                 round, k + 1, last, port, microseconds(static_cast<int64_t>(burst - first)),
                 microseconds(static_cast<int64_t>(spread)), closes, k + 2, last, round_missing);
        expect_map(*timeline, port, last + 1, "whose window the last marker of the burst closed");
        expect_map(*timeline, port, last + 2, "whose window holds the reports sent after the burst");
    }

    co_await bench.frames(2);
    std::array<uint32_t, dba::kPorts> misses = co_await check_marker_misses(bench, port, before, missing, closed);
    co_await check_maps_sent(bench, timeline, port, "after the bursts");
    co_await check_link_counters(bench, port / 4);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, true, -1, expect);
}

// Port 0 sweeps 512 slots, about 19 us. A second marker right after its marker K makes ingest of
// link 0 hold for the clear behind the computation of window K - 1, so the window W of port 1
// that closes 4 us later waits for ingest. While it waits, the MAC sends n more markers of port
// 1 (+wait_markers, 2), 1 us apart, or with +wait_spacing_cycles=1 in consecutive words.
// Windows W to W + n of port 1 carry no reports.
// The window that the last of them closes must give its map on time, and the reports sent after
// them must be taken for the window that it opens.
Task<void> markers_during_ingest_wait(Bench &bench) {
    Log &log = Log::get();
    const int long_port = 0, port = 1;
    const int rounds = static_cast<int>(bench.options.number("rounds", 2));
    const auto extra = static_cast<uint32_t>(bench.options.number("wait_markers", 2));
    const auto spacing = static_cast<uint64_t>(bench.options.number("wait_spacing_cycles", 300));
    Mac &mac = *bench.macs[0];
    auto timeline = watch(bench);

    // once marker f of the listed frames has left, boundary f + 1 comes the spacing later
    auto sent = std::make_shared<std::map<uint32_t, Time>>();
    auto pull_after = std::make_shared<std::pair<uint32_t, uint32_t>>(1, 0);
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    const auto spacing_time = static_cast<Time>(static_cast<double>(spacing) * 1e6 / 300.0);
    auto previous_marker = mac.on_marker;
    mac.on_marker = [=](int link, int local_port, uint32_t frame) {
        previous_marker(link, local_port, frame);
        if (local_port != port)
            return;
        (*sent)[frame] = kernel->now();
        if (frames_after(frame, pull_after->first) >= 0 && frames_after(frame, pull_after->second) <= 0) {
            double shift = static_cast<double>(kernel->now() + spacing_time) -
                           static_cast<double>(own->next_boundary_estimate(port));
            own->move_boundary(port, shift / 1e6);
        }
    };
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.board->state(long_port).config.n != dba::kSlots)
        log.error("port %d has %u slots, the case must give it 512", long_port, bench.board->state(long_port).config.n);
    std::array<uint32_t, dba::kPorts> before = co_await port_counters(bench, reg::kDeadlineMisses);

    int missing = 0, closed = 0;
    for (int round = 0; round < rounds; ++round) {
        co_await until_frame(bench, long_port, mac.current_frame(long_port) + 1);
        co_await bench.kernel.delay(bench.frame() * 3 / 10);
        Time lead = mac.next_boundary_estimate(port) - mac.next_boundary_estimate(long_port);
        if (lead < 2 * kUs || lead > 8 * kUs) {
            log.error("port %d's boundary comes %.3f us after port %d's, the case must put it about 4 us after",
                      port, microseconds(static_cast<int64_t>(lead)), long_port);
            co_return;
        }

        // port 0: marker K and K + 1 in the next word, window K sent empty
        const uint32_t long_frame = mac.current_frame(long_port) + 2;
        mac.mute_window(long_port, long_frame);
        auto raw_sent = std::make_shared<bool>(false);
        auto previous = mac.on_marker;
        mac.on_marker = [previous, raw_sent, own, long_frame](int link, int q, uint32_t frame) {
            previous(link, q, frame);
            if (q != long_port || frame != long_frame || *raw_sent)
                return;
            Mac::RawWord early;
            early.type = static_cast<uint8_t>(dba::WordType::marker);
            early.payload = dba::pack_marker(static_cast<uint8_t>(long_port), frame + 1);
            own->send_raw(early);
            *raw_sent = true;
        };

        // port 1: marker W + 1 closes W during the hold, the others follow
        const uint32_t w = mac.current_frame(port) + 1;
        const uint32_t last = w + 1 + extra;
        for (uint32_t window = w; window != last; ++window)
            mac.mute_window(port, window);
        for (uint32_t frame = w + 2; frame != last + 1; ++frame)
            bench.board->excuse_frame(port, frame);
        *pull_after = {w + 1, last - 1};

        co_await until_frame(bench, port, last);
        mac.on_marker = previous;
        const Time final_marker = mac.last_boundary(port);
        co_await bench.kernel.delay(kUs / 2);
        const Time closing = timeline->boundary[port][w + 1];
        const uint64_t taken = probe_word(bench.top.probe_marker_time, port);
        if (!*raw_sent)
            log.error("round %d: the second marker of port %d was not sent", round, long_port);
        for (uint32_t frame = w + 1; frame != last + 1; ++frame)
            if (!sent->count(frame))
                log.error("round %d: the MAC did not send marker %u of port %d", round, frame, port);
        if (taken >= closing)
            log.error("round %d: ingest took a marker of port %d %.3f us after marker %u, before marker %u, so window "
                      "%u did not wait for ingest",
                      round, port, microseconds(static_cast<int64_t>(taken - closing)), w + 1, last, w);
        for (uint16_t slot = 0; slot < 4; ++slot)
            mac.inject_report(port % 4, last, slot, 150u + 30u * slot + static_cast<uint32_t>(round),
                              final_marker + bench.frame() * 4 / 10 + slot * kUs / 5);

        co_await until_frame(bench, port, last + 3);
        co_await bench.kernel.delay(bench.frame() / 2);
        int round_missing = maps_missing(*timeline, port, w + 2, last);
        missing += round_missing;
        closed += static_cast<int>(extra);
        log.note("round %d: markers %u to %u of port %d from %.3f to %.3f us, maps of frames %u to %u: %d never came",
                 round, w + 1, last, port, microseconds(static_cast<int64_t>(closing)),
                 microseconds(static_cast<int64_t>(final_marker)), w + 2, last, round_missing);
        expect_map(*timeline, port, last + 1, "whose window the last marker closed");
        expect_map(*timeline, port, last + 2, "whose window holds the reports sent after the markers");
    }

    co_await bench.frames(2);
    std::array<uint32_t, dba::kPorts> misses = co_await check_marker_misses(bench, port, before, missing, closed);
    co_await check_maps_sent(bench, timeline, port, "after the markers");
    co_await check_link_counters(bench, 0);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, true, -1, expect);
}

// Port 4 sends a 512-record map of about 17 us in every frame. In each round the transmitter of
// link 1 is stopped at a set point of that map, by training (the MAC's status words report its
// receiver out of lock for 3 us, though it receives every word) or by a transmitter reset of
// 2 us, from early in the map to the last few words. After each round MAPS_SENT of every port of
// the link, read more than the read lag after its last trailer at the MAC, must equal the maps
// the MAC received whole, and DEADLINE_MISSES may count only maps of port 4 that the stop met.
Task<void> maps_sent_cut(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const bool reset = bench.options.test == "maps_sent_reset";
    const int link = 1;
    const int port = 4 * link;
    Mac &mac = *bench.macs[link];
    auto timeline = watch(bench);
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.board->state(port).config.n != dba::kSlots)
        log.error("port %d has %u slots, the case must give it 512", port, bench.board->state(port).config.n);
    std::array<uint32_t, dba::kPorts> before = co_await port_counters(bench, reg::kDeadlineMisses);

    // points of the map at which the stop begins, as a part of its length or microseconds before its end
    struct Point {
        double part;
        double before_end_us;
    };
    const std::vector<Point> points = {{0.1, 0}, {0.5, 0}, {0.9, 0}, {1.0, 0.6}, {1.0, 0.45},
                                       {1.0, 0.35}, {1.0, 0.25}, {1.0, 0.15}, {1.0, 0.05}};
    int cut = 0;
    for (size_t round = 0; round < points.size(); ++round) {
        // length of the port's last whole map, then the header of the next one
        auto last = timeline->maps[port].rbegin();
        if (last == timeline->maps[port].rend()) {
            log.error("port %d: no map received before round %zu", port, round);
            co_return;
        }
        const Time length = last->second.last_word - last->second.first_word;
        const uint32_t frame = last->first + 1;
        Time limit = bench.kernel.now() + 2 * bench.frame();
        while (!timeline->header[port].count(frame) && bench.kernel.now() < limit)
            co_await bench.kernel.delay(kUs / 20);
        if (!timeline->header[port].count(frame)) {
            log.error("port %d: no header of the map of frame %u", port, frame);
            co_return;
        }
        const Time header = timeline->header[port][frame];
        const Point &point = points[round];
        const Time stop = header + static_cast<Time>(point.part * static_cast<double>(length)) -
                          static_cast<Time>(point.before_end_us * kUs);

        bench.board->disturb(link, 3 * bench.frame());
        if (reset) {
            co_await bench.kernel.until(stop - kWriteTakesEffect);
            bench.board->transmitter_reset(link, true);
            co_await host.write_one(reg::kControl, 1u << (4 + link));
            co_await bench.kernel.delay(2 * kUs);
            co_await host.write_one(reg::kControl, 0);
            bench.board->transmitter_reset(link, false);
        } else {
            co_await bench.kernel.until(stop);
            mac.report_unlocked(true);
            co_await bench.kernel.delay(3 * kUs);
            mac.report_unlocked(false);
        }
        if (!co_await bench.links_up(kRelock))
            log.error("link %d did not come back after round %zu", link, round);
        co_await bench.frames(2);

        bool whole = timeline->maps[port].count(frame) != 0;
        cut += whole ? 0 : 1;
        log.note("round %zu: %s %.3f us after the header of port %d's map of frame %u (%.3f us long), map %s", round,
                 reset ? "transmitter reset" : "training", microseconds(static_cast<int64_t>(stop - header)), port,
                 frame, microseconds(static_cast<int64_t>(length)), whole ? "received whole" : "cut");
        for (int q = 0; q < 4; ++q)
            co_await check_maps_sent(bench, timeline, 4 * link + q, "after a round");
    }

    std::array<uint32_t, dba::kPorts> after = co_await port_counters(bench, reg::kDeadlineMisses);
    log.note("port %d: %d of %zu maps cut, DEADLINE_MISSES +%u", port, cut, points.size(), after[port] - before[port]);
    for (int p = 0; p < dba::kPorts; ++p) {
        uint32_t moved = after[p] - before[p];
        if (p == port ? moved > points.size() : moved != 0)
            log.error("port %d: DEADLINE_MISSES moved by %u over %zu rounds that stopped maps of port %d", p, moved,
                      points.size(), port);
    }
    RegisterExpect expect;
    expect.misses = &after;
    co_await check_registers(bench, false, -1, expect);
}


// four numbers of a plusarg, one a lane
std::array<double, 4> lane_values(const Bench &bench, const char *key, const char *fallback) {
    std::array<double, 4> values{};
    std::string text = bench.options.get(key, fallback);
    size_t at = 0;
    for (int lane = 0; lane < 4; ++lane) {
        size_t comma = text.find(',', at);
        values[lane] = std::stod(text.substr(at, comma == std::string::npos ? std::string::npos : comma - at));
        at = comma == std::string::npos ? text.size() : comma + 1;
    }
    return values;
}

// lanes of a link placed at the pins: whole bits late, whole words late and a fraction of a bit
// after the forwarded clock's edges
struct LanePlace {
    std::array<double, 4> bits{}, words{}, offset{};
};

LanePlace lane_place(const Bench &bench) {
    return {lane_values(bench, "lane_bits", "0,0,0,0"), lane_values(bench, "lane_words", "0,0,0,0"),
            lane_values(bench, "lane_offset", "0,0,0,0")};
}

void place_lanes(Bench &bench, int link, const LanePlace &place) {
    for (int lane = 0; lane < 4; ++lane) {
        bench.setup.links[link].lane_skew[lane] = static_cast<int>(place.bits[lane]);
        bench.macs[link]->set_lane_words(lane, static_cast<int>(place.words[lane]));
        bench.macs[link]->set_lane_offset(lane, place.offset[lane]);
    }
}

std::string describe(const LanePlace &place) {
    char text[160];
    std::snprintf(text, sizeof text, "lanes at %g, %g, %g and %g bits", place.bits[0] + 20 * place.words[0] +
                  place.offset[0], place.bits[1] + 20 * place.words[1] + place.offset[1], place.bits[2] +
                  20 * place.words[2] + place.offset[2], place.bits[3] + 20 * place.words[3] + place.offset[3]);
    return text;
}

// The lanes of link 2 move after start, which ends the lock on CRC errors. With lane 3 a whole
// word (20 bit times) late, or one bit beyond the bound after capture, the receiver must never lock
// again while the MAC trains: LINK_STATUS shows it unlocked, no ALARM bit is set after the loss
// that the move caused, its status words keep rx_locked = 0, no word of the link reaches ingest,
// and its ports are computed static after link loss. With the lanes put back it must lock
// within the lock time of the interface chapter.
Task<void> lane_out_of_place(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 2;
    const LanePlace moved = lane_place(bench);
    const std::string lanes = describe(moved);
    const Time watch_time = static_cast<Time>(bench.options.number("watch_us", 400) * kUs);
    Mac &mac = *bench.macs[link];
    auto timeline = watch(bench);
    co_await bench.start();
    co_await bench.frames(2);

    auto peer_locks = std::make_shared<int>(0);
    auto previous_lock = mac.on_peer_lock;
    mac.on_peer_lock = [previous_lock, peer_locks](int m, bool locked) {
        previous_lock(m, locked);
        if (locked)
            ++*peer_locks;
    };

    // the move and the loss it causes
    bench.board->loss_begin(link);
    place_lanes(bench, link, moved);
    Time limit = bench.kernel.now() + 20 * kUs;
    while (mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (mac.peer_locked())
        log.error("link %d: the design's receiver kept its lock after the lanes moved", link);
    co_await bench.kernel.delay(2 * kUs);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    *peer_locks = 0;

    // words of the link at ingest, before
    const uint16_t dropped_address = static_cast<uint16_t>(0x000B + link);
    const uint16_t format_address = static_cast<uint16_t>(0x000E + link);
    uint32_t dropped = co_await host.read_one(dropped_address);
    uint32_t format = co_await host.read_one(format_address);
    std::array<uint32_t, 4> accepted{}, rejected{};
    for (int q = 0; q < 4; ++q) {
        accepted[q] = co_await host.read_one(static_cast<uint16_t>(reg::port_base(4 * link + q) + reg::kReportsAccepted));
        rejected[q] = co_await host.read_one(static_cast<uint16_t>(reg::port_base(4 * link + q) + reg::kReportsRejected));
    }

    // the receiver in the engine domain, sampled every 0.1 us, and the registers now and then
    const Time start = bench.kernel.now();
    Time locked_at = 0;
    int status_reads = 0;
    uint32_t alarm_seen = 0, status_seen = 0;
    while (bench.kernel.now() < start + watch_time) {
        for (int step = 0; step < 100; ++step) {
            if (((bench.top.probe_rx_locked >> link) & 1) && locked_at == 0)
                locked_at = bench.kernel.now();
            co_await bench.kernel.delay(kUs / 10);
        }
        status_seen |= co_await host.read_one(reg::kLinkStatus);
        alarm_seen |= co_await host.read_one(reg::kAlarm);
        ++status_reads;
    }
    log.note("link %d: %s watched for %.1f us: %s, LINK_STATUS bits seen 0x%02x in %d reads, ALARM bits seen "
             "0x%03x, MAC saw rx_locked = 1 %d times",
             link, lanes.c_str(), microseconds(static_cast<int64_t>(watch_time)),
             locked_at ? "the receiver locked" : "no lock", status_seen & 0x77, status_reads, alarm_seen, *peer_locks);
    if (locked_at)
        log.error("link %d: the receiver locked %.3f us after the watch began with %s", link,
                  microseconds(static_cast<int64_t>(locked_at - start)), lanes.c_str());
    if (status_seen & (1u << link))
        log.error("link %d: LINK_STATUS showed the receiver locked", link);
    if (alarm_seen & (1u << link))
        log.error("link %d: ALARM bit %d set with no lock to lose", link, link);
    if (*peer_locks || mac.peer_locked())
        log.error("link %d: the design's status words carried rx_locked = 1 while its receiver could not lock", link);

    uint32_t dropped_after = co_await host.read_one(dropped_address);
    uint32_t format_after = co_await host.read_one(format_address);
    if (dropped_after != dropped || format_after != format)
        log.error("link %d: RX_DROPPED %u to %u and FORMAT_ERROR %u to %u without a lock", link, dropped,
                  dropped_after, format, format_after);
    for (int q = 0; q < 4; ++q) {
        int port = 4 * link + q;
        uint32_t now_accepted = co_await host.read_one(static_cast<uint16_t>(reg::port_base(port) + reg::kReportsAccepted));
        uint32_t now_rejected = co_await host.read_one(static_cast<uint16_t>(reg::port_base(port) + reg::kReportsRejected));
        if (now_accepted != accepted[q] || now_rejected != rejected[q])
            log.error("port %d: REPORTS_ACCEPTED %u to %u and REPORTS_REJECTED %u to %u without a lock", port,
                      accepted[q], now_accepted, rejected[q], now_rejected);
        int static_maps = 0, other_maps = 0;
        for (const auto &[frame, map] : timeline->maps[port])
            if (map.first_word > start + 2 * bench.frame() && map.last_word < start + watch_time)
                ++(map.header.mode == 2 ? static_maps : other_maps);
        if (static_maps == 0 || other_maps != 0)
            log.error("port %d: %d maps static after link loss and %d of another mode while the receiver could not "
                      "lock", port, static_maps, other_maps);
    }

    // lanes put back: lock within the interface chapter's 159.3 us after training resumes
    place_lanes(bench, link, LanePlace{});
    const Time restored = bench.kernel.now();
    if (!co_await bench.links_up(kRelock))
        log.error("link %d did not lock after its lanes were put back", link);
    else if (bench.kernel.now() - restored > static_cast<Time>(159.3 * kUs) + kUs)
        log.error("link %d locked %.3f us after its lanes were put back, 159.3 us allowed", link,
                  microseconds(static_cast<int64_t>(bench.kernel.now() - restored)));
    log.note("link %d: locked %.3f us after its lanes were put back", link,
             microseconds(static_cast<int64_t>(bench.kernel.now() - restored)));
    co_await bench.frames(5);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await check_registers(bench, false);
}

// The lanes of link 2 reach the pins 6 bit times apart, the bound that the receiver accepts
// whatever the clock, with their edges a fraction of a bit after the forwarded clock's edges, so
// that the DELAYF settings of the lanes differ. The earliest lane sits 0 to 3 bits after the
// clock, so that the beat boundary falls at every position of the word. Each pattern is trained after a loss, must lock
// within the lock time after its lanes move, keep its lock for five frames, and carry reports and
// dynamic maps of all four ports.
Task<void> lane_skew_bound_off_edge(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 2;
    Mac &mac = *bench.macs[link];
    const std::vector<LanePlace> patterns = {
        {{0, 2, 4, 6}, {}, {0.9, 0.25, 0.6, 0.9}},
        {{6, 4, 2, 0}, {}, {0.5, 0.1, 0.75, 0.5}},
        {{0, 3, 1, 6}, {}, {0.7, 0.45, 0.2, 0.7}},
        {{3, 6, 0, 2}, {}, {0.35, 0.35, 0.35, 0.95}},
        {{2, 4, 6, 8}, {}, {0.6, 0.3, 0.8, 0.6}},
        {{3, 5, 7, 9}, {}, {0.4, 0.9, 0.1, 0.4}},
        {{9, 7, 5, 3}, {}, {0.2, 0.5, 0.8, 0.2}},
        {{8, 6, 4, 2}, {}, {0.75, 0.05, 0.45, 0.75}},
    };
    auto timeline = watch(bench);
    co_await bench.start();
    co_await bench.frames(2);

    auto losses = std::make_shared<int>(0);
    auto previous_lock = mac.on_peer_lock;
    mac.on_peer_lock = [previous_lock, losses](int m, bool locked) {
        previous_lock(m, locked);
        if (!locked)
            ++*losses;
    };

    for (const LanePlace &place : patterns) {
        const std::string lanes = describe(place);
        double low = 1e9, high = -1e9;
        for (int lane = 0; lane < 4; ++lane) {
            double at = place.bits[lane] + place.offset[lane];
            low = std::min(low, at);
            high = std::max(high, at);
        }
        if (high - low > 6.0 + 1e-9)
            log.error("%s are %.2f bit times apart, more than the bound of 6", lanes.c_str(), high - low);

        bench.board->loss_begin(link);
        place_lanes(bench, link, place);
        const Time moved = bench.kernel.now();
        Time limit = moved + 20 * kUs;
        while (mac.peer_locked() && bench.kernel.now() < limit)
            co_await bench.kernel.delay(kUs / 10);
        if (mac.peer_locked())
            log.error("link %d: the design's receiver kept its lock after the lanes moved", link);
        if (!co_await bench.links_up(kRelock)) {
            log.error("link %d did not lock with %s", link, lanes.c_str());
            continue;
        }
        const Time locked = bench.kernel.now();
        if (locked - moved > static_cast<Time>(159.3 * kUs) + kUs)
            log.error("link %d locked %.3f us after its lanes moved, 159.3 us allowed", link,
                      microseconds(static_cast<int64_t>(locked - moved)));

        int losses_before = *losses;
        std::array<uint32_t, 4> accepted{};
        for (int q = 0; q < 4; ++q)
            accepted[q] = co_await host.read_one(static_cast<uint16_t>(reg::port_base(4 * link + q) + reg::kReportsAccepted));
        co_await bench.frames(5);
        log.note("link %d: %s locked %.3f us after they moved", link, lanes.c_str(),
                 microseconds(static_cast<int64_t>(locked - moved)));
        if (*losses != losses_before)
            log.error("link %d: with %s the design's receiver lost lock %d times after it locked", link, lanes.c_str(),
                      *losses - losses_before);
        for (int q = 0; q < 4; ++q) {
            int port = 4 * link + q;
            uint32_t now_accepted = co_await host.read_one(static_cast<uint16_t>(reg::port_base(port) + reg::kReportsAccepted));
            if (now_accepted == accepted[q])
                log.error("port %d: REPORTS_ACCEPTED stayed at %u with %s", port, now_accepted, lanes.c_str());
            bool dynamic = false;
            for (const auto &[frame, map] : timeline->maps[port])
                dynamic |= map.first_word > locked && map.header.mode == 0;
            if (!dynamic)
                log.error("port %d: no dynamic map with %s", port, lanes.c_str());
        }
    }

    uint32_t format = co_await host.read_one(static_cast<uint16_t>(0x000E + link));
    if (format != 0)
        log.error("FORMAT_ERROR_%d reads %u after the lanes moved", link, format);
    co_await check_registers(bench, false);
}
}

void add_spec_tests(std::map<std::string, TestBody> &registry) {
    registry["markers_consecutive"] = markers_consecutive;
    registry["markers_during_ingest_wait"] = markers_during_ingest_wait;
    registry["markers_during_ingest_wait_three"] = markers_during_ingest_wait;
    registry["markers_during_ingest_wait_words"] = markers_during_ingest_wait;
    registry["maps_sent_training"] = maps_sent_cut;
    registry["maps_sent_reset"] = maps_sent_cut;
    registry["lane_word_displaced"] = lane_out_of_place;
    registry["lane_skew_past_bound"] = lane_out_of_place;
    registry["lane_skew_bound_off_edge"] = lane_skew_bound_off_edge;
}

}
