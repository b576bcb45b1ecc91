#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <map>
#include <memory>
#include <set>
#include <utility>
#include <vector>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

// figures of the deadline budget, in picoseconds
constexpr Time kMarkerPath = 273334;
constexpr Time kHold = 86 * 11111;
constexpr Time kWriteTakesEffect = 1350 * kNs;

uint64_t probe_word(const VlWide<24> &wide, int index) {
    return (static_cast<uint64_t>(wide[2 * index + 1]) << 32) | wide[2 * index];
}

double us(int64_t time) { return static_cast<double>(time) / kUs; }

// map headers and boundaries of one link, by local port and frame
struct LinkWatch {
    std::map<std::pair<int, uint32_t>, dba::MapHeader> headers;
    std::map<std::pair<int, uint32_t>, Boundary> boundaries;
    std::map<int, std::vector<std::pair<uint32_t, Time>>> markers;
};

std::shared_ptr<LinkWatch> watch_link(Bench &bench, int link) {
    auto watch = std::make_shared<LinkWatch>();
    Mac &mac = *bench.macs[link];
    Kernel *kernel = &bench.kernel;
    auto header = mac.on_header;
    mac.on_header = [watch, header](int m, const dba::MapHeader &seen) {
        if (header)
            header(m, seen);
        watch->headers[{seen.port, seen.frame}] = seen;
    };
    auto boundary = mac.on_boundary;
    mac.on_boundary = [watch, boundary](const Boundary &event) {
        if (boundary)
            boundary(event);
        watch->boundaries[{event.local_port, event.frame}] = event;
    };
    auto marker = mac.on_marker;
    mac.on_marker = [watch, marker, kernel](int m, int q, uint32_t frame) {
        if (marker)
            marker(m, q, frame);
        watch->markers[q].emplace_back(frame, kernel->now());
    };
    return watch;
}

Task<uint32_t> deadline_misses(Bench &bench, int port) {
    co_return co_await bench.host->read_one(reg::port_base(port) + reg::kDeadlineMisses);
}

Task<uint32_t> rx_dropped(Bench &bench, int link) {
    constexpr uint16_t kRxDropped = 0x000B;
    co_return co_await bench.host->read_one(static_cast<uint16_t>(kRxDropped + link));
}

// waits for the next boundary of a port and returns its time and frame
Task<std::pair<Time, uint32_t>> next_boundary(Bench &bench, int port) {
    Mac &mac = *bench.macs[port / 4];
    uint32_t before = mac.current_frame(port % 4);
    co_await bench.kernel.until(mac.next_boundary_estimate(port % 4) - kUs);
    while (mac.current_frame(port % 4) == before)
        co_await bench.kernel.delay(10 * kNs);
    co_return std::pair<Time, uint32_t>{mac.last_boundary(port % 4), mac.current_frame(port % 4)};
}

// Each of ports 1 to 3 must have its marker of a boundary taken by ingest within the marker path and
// one hold for every marker ahead of it on the link, counted from port 0's boundary.
void check_taken(Bench &bench, Time boundary, int ahead, const char *what) {
    Log &log = Log::get();
    for (int q = 1; q < 4; ++q) {
        uint64_t taken = probe_word(bench.top.probe_marker_time, q);
        uint64_t arrived = probe_word(bench.top.probe_arrival_time, q);
        Time bound = boundary + 200 * kNs + kMarkerPath + static_cast<Time>(ahead + q - 1) * kHold;
        log.note("%s: port %d marker arrived %.3f us and taken %.3f us after port 0's boundary, bound %.3f us", what,
                 q, us(static_cast<int64_t>(arrived - boundary)), us(static_cast<int64_t>(taken - boundary)),
                 us(static_cast<int64_t>(bound - boundary)));
        if (taken < boundary)
            log.error("%s: port %d marker not taken by ingest %.3f us after port 0's boundary", what, q,
                      us(static_cast<int64_t>(bench.kernel.now() - boundary)));
        else if (taken > bound)
            log.error("%s: port %d marker taken by ingest %.3f us after port 0's boundary, %.3f us allowed", what, q,
                      us(static_cast<int64_t>(taken - boundary)), us(static_cast<int64_t>(bound - boundary)));
    }
}

// The four boundaries of link 0 are aligned and its forwarded clock stops 0.4 us after one of them,
// while ingest still holds the markers of ports 1 to 3 in its receive FIFO. Every port of link 0 must
// get a map of every frame from the boundary's next on, ports 1 to 3 static after loss, and rejoin
// after the relock.
Task<void> link_loss_markers_queued(Bench &bench) {
    Log &log = Log::get();
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);
    auto watch = watch_link(bench, link);

    auto [boundary, frame] = co_await next_boundary(bench, 0);
    const Time stop_after = static_cast<Time>(bench.options.number("stop_ns", 400) * kNs);
    co_await bench.kernel.until(boundary + stop_after);
    bench.board->loss_begin(link);
    mac.stop_clock(true);
    co_await bench.kernel.delay(3 * kUs);

    // the case needs an arrival whose marker ingest never took
    int queued = 0;
    for (int q = 0; q < 4; ++q) {
        uint64_t arrived = probe_word(bench.top.probe_arrival_time, q);
        uint64_t taken = probe_word(bench.top.probe_marker_time, q);
        bool reached = arrived >= boundary, held = taken < boundary;
        log.note("port %d marker %u: arrival %s, %s by ingest", q, frame, reached ? "seen" : "not seen",
                 held ? "not taken" : "taken");
        if (reached && held)
            ++queued;
    }
    if (queued == 0)
        log.error("link %d lost with no arrived marker left untaken, so the case was not reached", link);

    co_await bench.frames(bench.options.number("loss_frames", 4));
    mac.stop_clock(false);
    co_await bench.frames(bench.setup.frames);

    for (int q = 0; q < 4; ++q)
        for (uint32_t f = frame + 1; f != frame + 4; ++f) {
            auto found = watch->headers.find({q, f});
            if (found == watch->headers.end())
                log.error("port %d: no map of frame %u, whose window closed before the loss", q, f);
            else if (q != 0 && found->second.mode != 2)
                log.error("port %d frame %u: map mode %u, static after loss expected", q, f, found->second.mode);
        }
    co_await check_registers(bench, false);
}

// Port 0 of link 0 sends marker K + 1 and then K + 2 (or K + 2 and K + 3 with +burst) in the next
// words, ahead of the markers of ports 1 to 3, and later loses marker K + 4. The markers of
// ports 1 to 3 must be taken within the holds of the markers ahead of them, RX_DROPPED_0 must stay
// 0, every map of port 0 after the burst must come or count in DEADLINE_MISSES, and the other
// ports must meet their deadlines.
Task<void> marker_burst(Bench &bench) {
    Log &log = Log::get();
    const int link = 0, port = 0;
    Mac &mac = *bench.macs[link];
    const bool burst = bench.options.flag("burst");
    const auto extra = static_cast<uint32_t>(burst ? 2 : 1);
    const auto step = static_cast<uint32_t>(bench.options.number("frame_step", 1));
    co_await bench.start();
    co_await bench.frames(3);
    auto watch = watch_link(bench, link);
    uint32_t misses_before = co_await deadline_misses(bench, port);
    uint32_t dropped_before = co_await rx_dropped(bench, link);

    // the extra markers follow port 0's own at its next boundary
    co_await bench.kernel.until(bench.mid_frame(port, 0.5));
    const uint32_t frame = mac.current_frame(port) + 1;
    mac.mute_window(port, frame);
    auto sent = std::make_shared<Time>(kNever);
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    Scoreboard *board = bench.board.get();
    auto previous = mac.on_marker;
    mac.on_marker = [=](int m, int q, uint32_t f) {
        previous(m, q, f);
        if (q != port || f != frame || *sent != kNever)
            return;
        for (uint32_t k = 1; k <= extra; ++k) {
            Mac::RawWord early;
            early.type = static_cast<uint8_t>(dba::WordType::marker);
            early.payload = dba::pack_marker(port, frame + k * step);
            own->send_raw(early);
        }
        *sent = own->last_boundary(port);
        if (burst) {
            own->skip_frames(port, extra * step);
            for (uint32_t k = 1; k <= extra * step; ++k)
                board->excuse_frame(port, frame + k);
        }
    };
    Time limit = bench.kernel.now() + bench.frame();
    while (*sent == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    mac.on_marker = previous;
    if (*sent == kNever) {
        log.error("port %d: marker %u was never sent", port, frame);
        co_return;
    }
    co_await bench.kernel.until(*sent + bench.frame() * 19 / 20);
    check_taken(bench, *sent, static_cast<int>(extra) + 1, burst ? "burst" : "second marker");

    // marker K + 4 of the MAC is lost; maps of frames that the MAC skipped have no boundary
    const uint32_t last_extra = frame + extra * step;
    if (burst)
        mac.corrupt_marker(port, last_extra + 1);
    co_await bench.frames(bench.setup.frames);

    // every map of port 0 from window K on comes, or counts as a miss
    uint32_t missing = 0;
    for (uint32_t f = frame + 1; f != mac.current_frame(port); ++f) {
        if (watch->headers.count({port, f}))
            continue;
        ++missing;
        log.note("port %d: no map of frame %u", port, f);
    }
    uint32_t misses = co_await deadline_misses(bench, port) - misses_before;
    uint32_t dropped = co_await rx_dropped(bench, link) - dropped_before;
    log.note("port %d: %u maps missing from frame %u on, DEADLINE_MISSES moved by %u; RX_DROPPED_%d moved by %u",
             port, missing, frame + 1, misses, link, dropped);
    if (misses != missing)
        log.error("port %d: DEADLINE_MISSES moved by %u, %u maps from frame %u on never came", port, misses, missing,
                  frame + 1);
    if (dropped != 0)
        log.error("RX_DROPPED_%d moved by %u during the marker burst", link, dropped);
    std::array<uint32_t, dba::kPorts> expected{};
    expected[port] = co_await deadline_misses(bench, port);
    co_await check_registers(bench, false, -1, &expected);
}

// Link 0 is lost 0.6 of a frame into window K, which holds reports. The map of frame K + 2 of every
// port of the link must be static after loss, one generation on from the map before, and the ports of
// the other links keep their dynamic maps.
Task<void> link_loss_open_window(Bench &bench) {
    Log &log = Log::get();
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);
    std::array<std::shared_ptr<LinkWatch>, dba::kLinks> watches;
    for (int m = 0; m < dba::kLinks; ++m)
        watches[m] = watch_link(bench, m);

    co_await bench.kernel.until(bench.mid_frame(0, bench.options.number("loss_phase", 0.6)));
    const uint32_t window = mac.current_frame(0);
    for (int q = 0; q < 4; ++q) {
        auto reports = mac.reports(q, window);
        int present = static_cast<int>(std::count_if(reports.begin(), reports.end(),
                                                     [](const dba::Report &report) { return report.present; }));
        if (present == 0)
            log.error("port %d window %u holds no report at the loss", q, window);
    }
    bench.board->loss_begin(link);
    mac.stop_clock(true);
    co_await bench.frames(bench.options.number("loss_frames", 4));
    mac.stop_clock(false);
    co_await bench.frames(bench.setup.frames);

    for (int q = 0; q < 4; ++q) {
        auto before = watches[link]->headers.find({q, window + 1});
        auto after = watches[link]->headers.find({q, window + 2});
        if (before == watches[link]->headers.end() || after == watches[link]->headers.end()) {
            log.error("port %d: map of frame %u or %u missing", q, window + 1, window + 2);
            continue;
        }
        log.note("port %d: frame %u mode %u generation %u, frame %u mode %u generation %u", q, window + 1,
                 before->second.mode, before->second.generation, window + 2, after->second.mode,
                 after->second.generation);
        if (after->second.mode != 2 || after->second.generation != static_cast<uint16_t>(before->second.generation + 1))
            log.error("port %d frame %u: mode %u generation %u, static after loss with generation %u expected", q,
                      window + 2, after->second.mode, after->second.generation, before->second.generation + 1);
    }
    for (int m = 0; m < dba::kLinks; ++m)
        if (m != link)
            for (const auto &[key, header] : watches[m]->headers)
                if (header.mode != 0)
                    log.error("port %d frame %u: mode %u on link %d, which never lost lock", 4 * m + key.first,
                              key.second, header.mode, m);
    co_await check_registers(bench, false);
}

// During a loss of link 0 the MAC's frames are longer, so that at the relock port 0's flywheel leads
// the MAC by lead_us. Every port of the link must have its first dynamic map from the window that its
// first marker after relock opens or confirms, in the frame two after that marker.
Task<void> relock_flywheel_ahead(Bench &bench) {
    Log &log = Log::get();
    const int link = 0;
    Mac &mac = *bench.macs[link];
    const double lead_us = bench.options.number("lead_us", 5);
    const double loss_frames = bench.options.number("loss_frames", 4);
    co_await bench.start();
    co_await bench.frames(3);
    auto watch = watch_link(bench, link);

    co_await bench.kernel.until(bench.mid_frame(0, 0.6));
    bench.board->loss_begin(link);
    bench.board->disturb(link, static_cast<Time>((loss_frames + 1) * bench.frame()));
    mac.stop_clock(true);
    mac.set_frame_us(bench.setup.frame_us + lead_us / loss_frames);
    co_await bench.frames(loss_frames + 0.5);
    mac.set_frame_us(bench.setup.frame_us);
    mac.stop_clock(false);
    Time restart = bench.kernel.now();

    // The MAC keeps only its latest static map, and the design's maps run ahead of the MAC's frames
    // here, so a static map can be replaced before its own boundary. Such boundaries are excused
    // until the relock, and the rejoin checks stand.
    bench.board->disturb(link, 6 * bench.frame());
    co_await bench.frames(bench.setup.frames + 6);

    for (int q = 0; q < 4; ++q) {
        const auto &sent = watch->markers[q];
        auto first = std::find_if(sent.begin(), sent.end(), [&](const auto &marker) { return marker.second > restart; });
        if (first == sent.end()) {
            log.error("port %d: no marker after the relock", q);
            continue;
        }
        uint32_t dynamic = 0;
        bool found = false;
        for (const auto &[key, header] : watch->headers)
            if (key.first == q && header.mode == 0 && frames_after(key.second, first->first) >= 0) {
                dynamic = key.second;
                found = true;
                break;
            }
        log.note("port %d: first marker after relock %u, first dynamic map after it frame %u", q, first->first,
                 dynamic);
        if (!found || dynamic != first->first + 2)
            log.error("port %d: first dynamic map after relock is frame %u, the first marker after relock was %u, so "
                      "frame %u expected",
                      q, dynamic, first->first, first->first + 2);
    }
    co_await check_registers(bench, false);
}

// After an engine reset, the marker after port 0's first is lost. Every map of port 0 from the
// first window on must reach the MAC or count in DEADLINE_MISSES.
Task<void> lost_marker_after_reset(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 0, port = 0;
    Mac &mac = *bench.macs[link];
    std::array<uint32_t, dba::kPorts> mode_control{};
    for (int p = 0; p < dba::kPorts; ++p)
        mode_control[p] = bench.mode_control(p);
    co_await bench.start();
    co_await bench.frames(3);
    auto watch = watch_link(bench, link);

    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain before the engine reset");
    for (auto &each : bench.macs)
        each->hold_markers(true);
    co_await bench.frames(1);
    co_await engine_reset(bench, bench.kernel.now() + 2 * kWriteTakesEffect);

    // the marker after the port's first one after the reset is lost
    auto first = std::make_shared<uint32_t>(0);
    auto seen = std::make_shared<bool>(false);
    Mac *own = &mac;
    auto previous = mac.on_marker;
    mac.on_marker = [=](int m, int q, uint32_t f) {
        previous(m, q, f);
        if (q != port || *seen)
            return;
        *seen = true;
        *first = f;
        own->corrupt_marker(port, f + 1);
    };
    co_await resume_after_reset(bench, mode_control);
    uint32_t misses_before = co_await deadline_misses(bench, port);
    co_await bench.frames(bench.setup.frames + 4);
    mac.on_marker = previous;
    if (!*seen) {
        log.error("port %d sent no marker after the reset", port);
        co_return;
    }

    uint32_t missing = 0;
    const double lead_ps = bench.setup.ports[port].lead_cycles * 1e6 / 90.0;
    for (uint32_t f = *first + 2; f != mac.current_frame(port); ++f) {
        auto found = watch->boundaries.find({port, f});
        if (found == watch->boundaries.end())
            continue;
        const Boundary &event = found->second;
        bool late = event.map_found && static_cast<double>(event.map_arrival) > static_cast<double>(event.time) - lead_ps;
        if (!event.map_found || late) {
            ++missing;
            log.note("port %d frame %u: %s", port, f, event.map_found ? "map late" : "no map at its boundary");
        }
    }
    uint32_t misses = co_await deadline_misses(bench, port) - misses_before;
    log.note("port %d: first marker after reset %u, marker %u lost, %u maps missing or late, DEADLINE_MISSES moved "
             "by %u",
             port, *first, *first + 1, missing, misses);
    if (misses != missing)
        log.error("port %d: DEADLINE_MISSES moved by %u after the reset, %u maps of frames %u on missing or late",
                  port, misses, missing, *first + 2);
    std::array<uint32_t, dba::kPorts> expected{};
    expected[port] = co_await deadline_misses(bench, port);
    co_await check_registers(bench, false, -1, &expected);
}

// the scoreboard follows the release itself, so that a marker just after it counts as the first
Task<void> end_reset_at(Bench *bench, Time release) {
    co_await bench->kernel.until(release);
    bench->board->engine_reset_end();
}

// An engine reset released a set time before or after a marker of port 2 of link 0, with markers
// flowing. Every port must have a map for every boundary from three frames after the release, and no
// dynamic map from a window opened before its first marker after the reset.
Task<void> reset_engine_markers_live(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 2;
    Mac &mac = *bench.macs[port / 4];
    const Time offset = static_cast<Time>(std::abs(bench.options.number("release_ns", 100)) * kNs);
    const bool after = bench.options.number("release_ns", 100) > 0;
    std::array<uint32_t, dba::kPorts> mode_control{};
    for (int p = 0; p < dba::kPorts; ++p)
        mode_control[p] = bench.mode_control(p);
    co_await bench.start();
    co_await bench.frames(3);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain before the engine reset");

    // CONTROL is written so that the reset ends the offset before or after the marker's boundary
    Time boundary = mac.next_boundary_estimate(port % 4);
    if (boundary < bench.kernel.now() + 4 * kUs)
        boundary += bench.frame();
    Time release = after ? boundary + offset : boundary - offset;
    co_await bench.kernel.until(release - kUs - 2 * kWriteTakesEffect);
    co_await host.write_one(reg::kControl, 1);
    bench.board->engine_reset_begin();
    co_await bench.kernel.until(release - kWriteTakesEffect);
    bench.kernel.spawn(end_reset_at(&bench, release));
    co_await host.write_one(reg::kControl, 0);
    log.note("engine reset released %.3f us %s the boundary of port %d", us(static_cast<int64_t>(offset)),
             after ? "after" : "before", port);
    co_await resume_after_reset(bench, mode_control);

    // maps computed with the reset values of the port registers miss in the short frames of CI, so
    // only misses after the ports are provisioned again count against the design
    std::array<uint32_t, dba::kPorts> expected{};
    for (int p = 0; p < dba::kPorts; ++p)
        expected[p] = co_await deadline_misses(bench, p);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false, -1, &expected);
}


// The MAC repeats marker K - 1 of a port in the middle of window K, after some of the window's
// reports. The marker is stale, and the map of frame K + 2 must grant on every report of window K.
// With +wrap the marker is K - 2, sent in window 1 of a port whose frame number has just wrapped, so
// that the stale marker is 2^32 - 1.
Task<void> stale_marker(Bench &bench) {
    Log &log = Log::get();
    const int port = static_cast<int>(bench.options.number("port", 0));
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();
    co_await bench.frames(3);

    if (bench.options.flag("wrap")) {
        if (frames_after(mac.current_frame(q), 0) >= 0 && frames_after(mac.current_frame(q), 0) < 64) {
            log.error("port %d is in frame %u, past the wrap, so the case was not reached", port,
                      mac.current_frame(q));
            co_return;
        }
        while (mac.current_frame(q) != 1)
            co_await bench.kernel.delay(kUs / 10);
    }
    co_await bench.kernel.until(bench.mid_frame(port, 0.6));
    const uint32_t window = mac.current_frame(q);
    auto reports = mac.reports(q, window);
    int present = static_cast<int>(std::count_if(reports.begin(), reports.end(),
                                                 [](const dba::Report &report) { return report.present; }));
    if (present == 0)
        log.error("port %d window %u holds no report before the repeated marker", port, window);
    Mac::RawWord stale;
    stale.type = static_cast<uint8_t>(dba::WordType::marker);
    const uint32_t repeated = window - (bench.options.flag("wrap") ? 2 : 1);
    stale.payload = dba::pack_marker(static_cast<uint8_t>(q), repeated);
    mac.send_raw(stale);
    log.note("port %d: marker %u sent again in window %u after %d reports", port, repeated, window, present);

    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// window closes of one port as the close probe shows them, until a time
Task<void> record_closes(Bench *bench, int port, Time until, std::shared_ptr<std::vector<Time>> closes) {
    uint64_t last = probe_word(bench->top.probe_close_time, port);
    while (bench->kernel.now() < until) {
        co_await bench->kernel.delay(50 * kNs);
        uint64_t seen = probe_word(bench->top.probe_close_time, port);
        if (seen != last)
            closes->push_back(static_cast<Time>(seen));
        last = seen;
    }
}

// Port 10 sweeps 512 slots, about 17.6 us. Right after its marker K the MAC sends markers K + 1
// to K + 4 in the next four words, and from then on K + 5, K + 6 and so on at its boundaries.
// Windows K - 1 to K + 7 carry no reports, so whether the design computes or drops them leaves
// the model's state as it was, and the maps of frames K + 1 to K + 8 may be missing or late.
// From boundary K + 8 on, three frames after the first regular marker (+settle_frames), the
// port must be back in step: every map of frame F + 2 reaches the MAC after the MAC has closed
// window F, one map in every frame, the windows close one MAC frame apart, and DEADLINE_MISSES
// stays put.
Task<void> marker_burst_back_in_step(Bench &bench) {
    Log &log = Log::get();
    const int port = static_cast<int>(bench.options.number("port", 10));
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    const auto extra = static_cast<uint32_t>(bench.options.number("burst_markers", 4));
    const auto settle = static_cast<uint32_t>(bench.options.number("settle_frames", 3));
    const auto measured = static_cast<uint32_t>(bench.setup.frames);
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.board->state(port).config.n != dba::kSlots)
        log.error("port %d has %u slots, the case must give it 512", port, bench.board->state(port).config.n);

    // window K - 1 carries no reports either, so that its computation takes as long as the empty ones after it
    co_await bench.kernel.until(bench.mid_frame(port, 0.5));
    const uint32_t k = mac.current_frame(q) + 2;
    const uint32_t in_step = k + extra + 1 + settle;
    for (uint32_t window = k - 1; frames_after(window, in_step) < 0; ++window)
        mac.mute_window(q, window);
    for (uint32_t frame = k + 1; frames_after(frame, in_step) <= 0; ++frame)
        bench.board->excuse_frame(port, frame);
    bench.board->allow_late(port, true);

    // the extra markers follow marker K, and the MAC's frame numbers skip past them
    auto sent = std::make_shared<Time>(kNever);
    Mac *own = &mac;
    auto previous_marker = mac.on_marker;
    mac.on_marker = [=](int m, int local, uint32_t f) {
        previous_marker(m, local, f);
        if (local != q || f != k || *sent != kNever)
            return;
        for (uint32_t j = 1; j <= extra; ++j) {
            Mac::RawWord early;
            early.type = static_cast<uint8_t>(dba::WordType::marker);
            early.payload = dba::pack_marker(static_cast<uint8_t>(q), k + j);
            own->send_raw(early);
        }
        own->skip_frames(q, extra);
        *sent = own->last_boundary(q);
    };
    Time limit = bench.kernel.now() + 2 * bench.frame();
    while (*sent == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    co_await bench.kernel.delay(kUs);
    mac.on_marker = previous_marker;
    if (*sent == kNever || mac.raw_pending() != 0) {
        log.error("port %d: marker %u or the %u markers after it were never sent", port, k, extra);
        co_return;
    }
    log.note("port %d: marker %u at %.3f us, markers %u to %u in the next words", port, k,
             us(static_cast<int64_t>(*sent)), k + 1, k + extra);

    // maps by the MAC frame in which they arrive, checked as they come from boundary K + 8 on
    auto arrived = std::make_shared<std::map<uint32_t, std::vector<uint32_t>>>();
    auto checking = std::make_shared<bool>(false);
    auto previous_map = mac.on_map;
    mac.on_map = [=](const ReceivedMap &map) {
        if (map.local_port == q && *checking) {
            uint32_t current = own->current_frame(q);
            (*arrived)[current].push_back(map.header.frame);
            if (frames_after(map.header.frame, current) > 1)
                Log::get().error("port %d: map of frame %u reached the MAC in frame %u, so it comes from window %u, "
                                 "which the MAC has not closed (a lead of %d frames, 1 expected)",
                                 port, map.header.frame, current, map.header.frame - 2,
                                 frames_after(map.header.frame, current));
        }
        previous_map(map);
    };

    while (frames_after(in_step, mac.current_frame(q)) > 0)
        co_await bench.kernel.delay(kUs / 10);
    *checking = true;
    bench.board->allow_late(port, false);
    const Time start = mac.last_boundary(q);
    const Time end = start + static_cast<Time>(measured) * bench.frame() + bench.frame() / 2;
    auto closes = std::make_shared<std::vector<Time>>();
    bench.kernel.spawn(record_closes(&bench, port, end, closes));
    co_await bench.kernel.delay(bench.frame() / 4);
    uint32_t misses_before = co_await deadline_misses(bench, port);

    co_await bench.kernel.until(end);
    *checking = false;
    mac.on_map = previous_map;
    uint32_t misses = co_await deadline_misses(bench, port) - misses_before;

    // one map in every frame, of the frame after it
    for (uint32_t frame = in_step; frame != in_step + measured; ++frame) {
        auto found = arrived->find(frame);
        size_t count = found == arrived->end() ? 0 : found->second.size();
        if (count != 1 || found->second.front() != frame + 1)
            log.error("port %d: %zu maps reached the MAC in frame %u, one map of frame %u expected", port, count,
                      frame, frame + 1);
    }

    // regular markers close the windows on arrival, so the closes are a MAC frame apart
    const double frame_ps = mac.frame_ps();
    size_t wrong = 0;
    double closest = 1e18, farthest = 0;
    for (size_t j = 1; j < closes->size(); ++j) {
        double spacing = static_cast<double>((*closes)[j] - (*closes)[j - 1]);
        closest = std::min(closest, spacing);
        farthest = std::max(farthest, spacing);
        if (std::abs(spacing - frame_ps) > 0.5 * kUs)
            ++wrong;
    }
    log.note("port %d: %zu window closes from boundary %u on, %.3f to %.3f us apart, the MAC's frame is %.3f us",
             port, closes->size(), in_step, closest / 1e6, farthest / 1e6, frame_ps / 1e6);
    if (closes->size() < measured)
        log.error("port %d: %zu window closes in %u frames of the MAC", port, closes->size(), measured);
    else if (wrong > 0)
        log.error("port %d: %zu of %zu window closes not one MAC frame (%.3f us) after the one before, %.3f to "
                  "%.3f us apart, so the flywheel does not run at the MAC's period",
                  port, wrong, closes->size() - 1, frame_ps / 1e6, closest / 1e6, farthest / 1e6);
    if (misses != 0)
        log.error("port %d: DEADLINE_MISSES moved by %u after the port was back in step", port, misses);

    // ports static by host are sent no report requests
    std::array<uint32_t, dba::kPorts> expected{};
    expected[port] = co_await deadline_misses(bench, port);
    RegisterExpect expect;
    expect.misses = &expected;
    for (int p = 0; p < dba::kPorts; ++p)
        if (bench.setup.ports[p].config.static_mode)
            expect.reporting_ports &= ~(1u << p);
    co_await check_registers(bench, false, -1, expect);
}
}

void add_marker_tests(std::map<std::string, TestBody> &registry) {
    registry["link_loss_markers_queued"] = link_loss_markers_queued;
    registry["marker_burst"] = marker_burst;
    registry["link_loss_open_window"] = link_loss_open_window;
    registry["relock_flywheel_ahead"] = relock_flywheel_ahead;
    registry["lost_marker_after_reset"] = lost_marker_after_reset;
    registry["reset_engine_markers_live"] = reset_engine_markers_live;
    registry["stale_marker"] = stale_marker;
    registry["marker_burst_back_in_step"] = marker_burst_back_in_step;
}

}
