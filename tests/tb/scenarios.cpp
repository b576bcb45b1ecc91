#include <algorithm>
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

constexpr uint32_t kAlarmMiss = 1u << 5;

// part of the current frame of a port that has passed, 0 at its boundary
double frame_phase(Bench &bench, int port) {
    Time to_next = bench.macs[port / 4]->next_boundary_estimate(port % 4) - bench.kernel.now();
    return 1.0 - static_cast<double>(to_next) / static_cast<double>(bench.frame());
}

// waits for the boundary of a frame of a port
Task<void> until_frame(Bench &bench, int port, uint32_t frame) {
    const Mac &mac = *bench.macs[port / 4];
    while (frames_after(frame, mac.current_frame(port % 4)) > 0)
        co_await bench.kernel.delay(kUs / 10);
}

Task<void> post_slots(QspiHost &host, int port, uint32_t slots) {
    PostedEntry entry;
    entry.is_register = true;
    entry.port = port;
    entry.offset = reg::kSlotsInUse;
    entry.value = slots;
    co_await host.post(entry);
}

// rising edge of SCK that carries the 32nd bit of a one-word write, from its start
constexpr Time kWriteTakesEffect = 1350 * kNs;

struct PortCounts {
    uint32_t maps_sent = 0;
    uint32_t misses = 0;
    uint64_t received = 0;   // maps the MAC received and the scoreboard checked
    uint64_t late = 0;       // of those, maps that ended after the deadline at the MAC
};

// MAPS_SENT and DEADLINE_MISSES of one port, read in the quiet part of its frame
// The maps of a short frame have all reached the MAC by a third of the frame, and a
// counter lags its event by 1.4 us at most (126 engine cycles), so a read between 0.35
// and 0.7 of the frame sees exactly the maps that the MAC has received.
Task<PortCounts> quiet_counts(Bench &bench, int port) {
    Scoreboard &board = *bench.board;
    for (int attempt = 0; attempt < 3; ++attempt) {
        double phase = frame_phase(bench, port);
        if (phase < 0.35 || phase > 0.7)
            co_await bench.kernel.until(bench.mid_frame(port, 0.35));
        uint64_t before = board.maps_checked(port);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(port) + reg::kMapsSent, 2);
        if (board.maps_checked(port) == before)
            co_return PortCounts{values[0], values[1], before, board.late_maps(port)};
    }
    Log::get().error("port %d: a map reached the MAC during every read of its counters", port);
    co_return PortCounts{};
}

Task<std::array<PortCounts, dba::kPorts>> all_counts(Bench &bench) {
    std::array<PortCounts, dba::kPorts> counts{};
    for (int port = 0; port < dba::kPorts; ++port)
        counts[port] = co_await quiet_counts(bench, port);
    co_return counts;
}

// ALARM bit 5 and irq_n with only that bit unmasked
Task<void> check_miss_alarm(Bench &bench, bool expected, const char *when) {
    uint32_t alarm = co_await bench.host->read_one(reg::kAlarm);
    co_await bench.kernel.delay(kUs);
    bool irq = bench.top.irq_n == 0;
    if (((alarm & kAlarmMiss) != 0) != expected)
        Log::get().error("ALARM 0x%08x %s, deadline miss bit %s expected", alarm, when, expected ? "set" : "clear");
    if (irq != ((alarm & kAlarmMiss) != 0))
        Log::get().error("irq_n %s with ALARM 0x%08x and only the deadline miss bit unmasked", irq ? "low" : "high",
                         alarm);
}

// LEAD_TIME of three ports raised to nearly a frame, so that every map of those ports misses
// its deadline. Their DEADLINE_MISSES must count exactly those maps and no other port's may move.
Task<void> deadline_misses(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const std::vector<int> chosen = {0, 6, 11};
    auto is_chosen = [&chosen](int port) { return std::find(chosen.begin(), chosen.end(), port) != chosen.end(); };

    // A lead of nearly a frame puts the deadline of the map of window N before the marker
    // that closes N, so no computation can meet it.
    const uint32_t late_lead = static_cast<uint32_t>(bench.setup.frame_us * 90.0) - 10;

    co_await bench.start();
    co_await bench.frames(3);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, kAlarmMiss);

    auto before = co_await all_counts(bench);
    for (int port = 0; port < dba::kPorts; ++port)
        if (before[port].misses != 0)
            log.error("port %d DEADLINE_MISSES %u before any lead was raised", port, before[port].misses);
    co_await check_miss_alarm(bench, false, "before any lead was raised");

    // raise the lead in the quiet part of the frame
    for (int port : chosen) {
        double phase = frame_phase(bench, port);
        if (phase < 0.35 || phase > 0.7)
            co_await bench.kernel.until(bench.mid_frame(port, 0.35));
        co_await host.write_one(reg::port_base(port) + reg::kLeadTime, late_lead);
        bench.board->set_lead(port, late_lead);
        bench.board->allow_late(port, true);
        uint32_t lead = co_await host.read_one(reg::port_base(port) + reg::kLeadTime);
        if (lead != late_lead)
            log.error("port %d LEAD_TIME reads %u after a write of %u", port, lead, late_lead);
    }
    co_await bench.frames(1);

    // every map of a chosen port misses, and only those
    auto first = co_await all_counts(bench);
    co_await bench.frames(bench.options.number("late_frames", 3));
    auto second = co_await all_counts(bench);
    for (int port = 0; port < dba::kPorts; ++port) {
        uint64_t received = second[port].received - first[port].received;
        uint64_t late = second[port].late - first[port].late;
        uint32_t sent = second[port].maps_sent - first[port].maps_sent;
        uint32_t misses = second[port].misses - first[port].misses;
        uint64_t expected = is_chosen(port) ? received : 0;
        log.note("port %d: %" PRIu64 " maps received, %" PRIu64 " late at the MAC, MAPS_SENT +%u, "
                 "DEADLINE_MISSES +%u", port, received, late, sent, misses);
        if (misses != expected)
            log.error("port %d: DEADLINE_MISSES moved by %u while the MAC received %" PRIu64 " maps, %" PRIu64
                      " expected", port, misses, received, expected);
        if (sent != received)
            log.error("port %d: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", port, sent, received);
        if (late != expected)
            log.error("port %d: %" PRIu64 " of %" PRIu64 " maps ended after the deadline at the MAC, %" PRIu64
                      " expected", port, late, received, expected);
        if (is_chosen(port) && received < 3)
            log.error("port %d: only %" PRIu64 " maps received with the lead raised", port, received);
    }

    // the first maps after the change may have met the deadline or not
    for (int port = 0; port < dba::kPorts; ++port) {
        uint32_t misses = first[port].misses - before[port].misses;
        if (misses > (is_chosen(port) ? first[port].received - before[port].received : 0))
            log.error("port %d: DEADLINE_MISSES moved by %u while the lead was raised", port, misses);
    }
    co_await check_miss_alarm(bench, true, "after maps missed their deadline");

    // back to the provisioned lead, after which no map misses
    for (int port : chosen) {
        double phase = frame_phase(bench, port);
        if (phase < 0.35 || phase > 0.7)
            co_await bench.kernel.until(bench.mid_frame(port, 0.35));
        co_await host.write_one(reg::port_base(port) + reg::kLeadTime, bench.setup.ports[port].lead_cycles);
        bench.board->set_lead(port, bench.setup.ports[port].lead_cycles);
        bench.board->allow_late(port, false);
    }
    co_await bench.frames(1);
    auto third = co_await all_counts(bench);
    co_await host.write_one(reg::kAlarm, kAlarmMiss);
    co_await bench.frames(3);
    auto fourth = co_await all_counts(bench);
    std::array<uint32_t, dba::kPorts> totals{};
    for (int port = 0; port < dba::kPorts; ++port) {
        uint64_t received = fourth[port].received - third[port].received;
        uint32_t sent = fourth[port].maps_sent - third[port].maps_sent;
        if (fourth[port].misses != third[port].misses)
            log.error("port %d: DEADLINE_MISSES moved from %u to %u with the provisioned lead", port,
                      third[port].misses, fourth[port].misses);
        if (sent != received)
            log.error("port %d: MAPS_SENT moved by %u while the MAC received %" PRIu64 " maps", port, sent, received);
        totals[port] = fourth[port].misses;
        if (!is_chosen(port) && totals[port] != 0)
            log.error("port %d: DEADLINE_MISSES %u, but its lead was never raised", port, totals[port]);
    }
    co_await check_miss_alarm(bench, false, "after the alarm was cleared with the provisioned lead");
    co_await host.write_one(reg::kAlarmMask, 0);
    co_await check_registers(bench, true, -1, &totals);
}

// The computation of window k outlasts its frame: window k gets 448 slots and its closing
// marker is lost, so the flywheel starts it 2 us late. Marker k + 2 then closes window
// k + 1 while it runs. The clear of half k mod 2 must wait for it, ingest must hold the
// report of window k + 2 that follows the marker, and window k + 1 must wait for the end
// of k. A batch back to 8 slots is committed after marker k + 2, so at the close only the
// running computation holds the port.
Task<void> model_clear_waits(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    Mac &mac = *bench.macs[0];
    const uint32_t long_slots = static_cast<uint32_t>(bench.options.number("long_slots", 448));
    const uint32_t demand = 777;

    co_await bench.start();
    co_await bench.frames(3);

    auto markers = std::make_shared<std::map<uint32_t, Time>>();
    auto headers = std::make_shared<std::map<uint32_t, dba::MapHeader>>();
    Kernel *kernel = &bench.kernel;
    auto previous = mac.on_marker;
    mac.on_marker = [previous, markers, kernel](int link, int q, uint32_t frame) {
        previous(link, q, frame);
        if (q == 0)
            (*markers)[frame] = kernel->now();
    };
    bench.board->on_checked = [headers](int p, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (p == 0)
            (*headers)[frame] = dba::unpack_map_header(payloads.front());
    };

    // window k gets the long sweep and loses marker k + 1
    double phase = frame_phase(bench, port);
    if (phase < 0.2 || phase > 0.5)
        co_await bench.kernel.until(bench.mid_frame(port, 0.2));
    uint32_t k = mac.current_frame(0);
    mac.corrupt_marker(0, k + 1);
    bench.board->excuse_frame(port, k + 2);
    co_await post_slots(host, port, long_slots);
    co_await host.commit(port);

    // 8 slots again from window k + 1, committed after marker k + 2
    co_await until_frame(bench, port, k + 1);
    co_await bench.kernel.until(mac.last_boundary(0) + 4 * kUs);
    co_await post_slots(host, port, bench.setup.ports[port].config.n);
    Time boundary = mac.next_boundary_estimate(0);
    mac.inject_report(0, k + 2, 0, demand, boundary + 300 * kNs);

    // while window k is computed, its half still holds its reports
    dba::Report own = mac.reports(0, k)[0];
    if (!own.present)
        log.error("port %d slot 0 sent no report in window %u", port, k);
    uint32_t row_k = ((k & 1u) << 13) | static_cast<uint32_t>(dba::kSlots * port);
    co_await bench.kernel.until(boundary - 1400 * kNs);
    co_await host.write_one(reg::kTableAddr, (reg::kTableReport << 16) | row_k);
    Time read_effect = bench.kernel.now() + kWriteTakesEffect;
    co_await host.write_one(reg::kTableCmd, reg::kCmdRead);
    Time commit_effect = bench.kernel.now() + kWriteTakesEffect;
    co_await host.commit(port);
    uint32_t status = co_await host.table_status();
    std::vector<uint32_t> data = co_await host.read(reg::kTableDataLo, 2);
    uint64_t expected_k = (uint64_t{1} << 24) | own.demand;
    if ((status & 1) || data[1] != 0 || data[0] != expected_k)
        log.error("report row of port %d slot 0 read during the computation of window %u: status 0x%08x data "
                  "0x%08x%08x, 0x%08" PRIx64 " expected", port, k, status, data[1], data[0], expected_k);

    // half k mod 2 after its clear holds only the report of window k + 2
    co_await bench.kernel.until(boundary + 5 * kUs);
    for (uint32_t slot : {1u, 0u}) {
        uint32_t address = ((k & 1u) << 13) | static_cast<uint32_t>(dba::kSlots * port) | slot;
        QspiHost::TableResult row = co_await host.table_read(reg::kTableReport, address);
        uint64_t expected = slot == 0 ? (uint64_t{1} << 24) | demand : 0;
        if (row.timed_out || row.error || row.data != expected)
            log.error("report row of port %d slot %u half %u in window %u: %s%s0x%08" PRIx64 ", 0x%08" PRIx64
                      " expected", port, slot, k & 1u, k + 2, row.timed_out ? "timed out " : "",
                      row.error ? "error " : "", row.data, expected);
    }
    co_await bench.frames(4);
    bench.board->on_checked = nullptr;

    // the scenario was reached
    Scoreboard::Excused late = bench.board->excused(port, k + 2);
    auto marker = markers->find(k + 2);
    if (!late.empty_at_boundary)
        log.error("port %d frame %u: a map was at the MAC at its boundary, so window %u did not outlast its frame",
                  port, k + 2, k);
    if (!late.arrived || marker == markers->end()) {
        log.error("port %d: no map of frame %u or no marker %u", port, k + 2, k + 2);
    } else {
        log.note("port %d: after marker %u was sent, report row read at %.3f us, batch committed at %.3f us, map "
                 "of window %u complete at %.3f us", port, k + 2, (read_effect - marker->second) / 1e6,
                 (commit_effect - marker->second) / 1e6, k, (late.arrival - marker->second) / 1e6);
        if (read_effect < marker->second + 800 * kNs)
            log.error("the report row was read before marker %u could close window %u", k + 2, k + 1);
        if (late.arrival < commit_effect + kUs / 2)
            log.error("window %u ended before the batch was committed, so only the batch held window %u", k, k + 1);
    }

    // window k + 1 was dispatched after the end of k and after the batch
    for (uint32_t frame = k + 1; frame != k + 4; ++frame)
        if (!headers->count(frame))
            log.error("port %d: no map of frame %u", port, frame);
    if (headers->count(k + 1) && headers->count(k + 2) && headers->count(k + 3)) {
        uint16_t base = (*headers)[k + 1].generation;
        if ((*headers)[k + 2].generation != static_cast<uint16_t>(base + 1) ||
            (*headers)[k + 3].generation != static_cast<uint16_t>(base + 2))
            log.error("port %d: generations %u, %u, %u in the maps of frames %u to %u, one batch each expected",
                      port, base, (*headers)[k + 2].generation, (*headers)[k + 3].generation, k + 1, k + 3);
    }

    std::array<uint32_t, dba::kPorts> misses{};
    misses[port] = 1;
    co_await check_registers(bench, true, -1, &misses);
}

// The design's receiver of link 0 loses lock on CRC errors in frame n while the MAC's receiver
// stays locked. The design must go on sending maps, static from frame n + 2, and never train,
// because no status word from the MAC says that its receiver is out of lock.
Task<void> model_static_maps_during_loss(Bench &bench) {
    Log &log = Log::get();
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);

    auto boundaries = std::make_shared<std::vector<Boundary>>();
    auto previous = mac.on_boundary;
    mac.on_boundary = [previous, boundaries](const Boundary &event) {
        previous(event);
        boundaries->push_back(event);
    };
    auto modes = std::make_shared<std::map<std::pair<int, uint32_t>, int>>();
    bench.board->on_checked = [modes, link](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (port / 4 == link)
            (*modes)[{port % 4, frame}] = dba::unpack_map_header(payloads.front()).mode;
    };

    co_await bench.kernel.until(bench.mid_frame(4 * link, 0.6));
    std::array<uint32_t, 4> lost{};
    for (int q = 0; q < 4; ++q)
        lost[q] = mac.current_frame(q);
    uint64_t training = mac.counters.training_received;
    bench.board->loss_begin(link);
    mac.set_garbage(true);
    co_await bench.frames(bench.options.number("loss_frames", 4));
    std::array<uint32_t, 4> last{};
    for (int q = 0; q < 4; ++q)
        last[q] = mac.current_frame(q);
    mac.set_garbage(false);
    co_await bench.frames(bench.setup.frames);
    bench.board->on_checked = nullptr;

    if (mac.counters.training_received != training)
        log.error("link %d: the MAC received %" PRIu64 " training words, but its receiver never lost lock", link,
                  mac.counters.training_received - training);
    for (int q = 0; q < 4; ++q) {
        int port = 4 * link + q;
        auto mode = [&](uint32_t frame) {
            auto found = modes->find({q, frame});
            return found == modes->end() ? -1 : found->second;
        };
        if (mode(lost[q] + 1) != 0)
            log.error("port %d: map of frame %u, computed before the loss, has mode %d", port, lost[q] + 1,
                      mode(lost[q] + 1));
        for (uint32_t frame = lost[q] + 2; frames_after(last[q], frame) >= 0; ++frame)
            if (mode(frame) != static_cast<int>(dba::Mode::static_loss))
                log.error("port %d: map of frame %u has mode %d during the loss, static after loss expected", port,
                          frame, mode(frame));
        int applied = 0;
        for (const Boundary &event : *boundaries) {
            if (event.local_port != q || frames_after(event.frame, lost[q] + 2) < 0 ||
                frames_after(event.frame, last[q]) > 0)
                continue;
            if (!event.map_found || !event.static_applied)
                log.error("port %d frame %u: the MAC %s at its boundary", port, event.frame,
                          event.map_found ? "applied a dynamic map" : "had no map of this frame");
            else
                ++applied;
        }
        if (applied < 3)
            log.error("port %d: %d static maps applied during the loss", port, applied);
    }
    co_await check_registers(bench, false);
}

// Both directions of link 1 fail in turn and the inbound one recovers first: the design's
// receiver loses lock, the MAC trains, and the MAC's receiver fails before the design can
// report its relock. Status words must go on among training words on both sides, so the
// design learns that the MAC's receiver is out of lock, trains, and the link recovers.
Task<void> model_status_during_training(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 1;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(2);

    std::array<uint64_t, 4> maps{};
    for (int q = 0; q < 4; ++q)
        maps[q] = bench.board->maps_checked(4 * link + q);
    bench.board->disturb(link, 8 * bench.frame());
    bench.board->loss_begin(link);

    // the design's receiver fails and says so
    mac.set_garbage(true);
    Time limit = bench.kernel.now() + 20 * kUs;
    while (mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (mac.peer_locked())
        log.error("link %d: no status word with rx_locked = 0 reached the MAC", link);

    // the MAC's receiver fails before any status with rx_locked = 1 can reach it
    mac.set_receive_errors(true);
    while (mac.receiver.locked)
        co_await bench.kernel.delay(kNs * 50);
    Time failed = bench.kernel.now();
    mac.set_garbage(false);

    // the design locks on the MAC's training words and learns that the MAC's receiver is out of lock
    uint32_t status = 0;
    limit = bench.kernel.now() + 150 * kUs;
    while (!((status >> link) & 1) && bench.kernel.now() < limit)
        status = co_await host.read_one(reg::kLinkStatus);
    log.note("link %d: design receiver locked within %.1f us of the MAC's training words", link,
             (bench.kernel.now() - failed) / 1e6);
    co_await bench.kernel.delay(10 * kUs);
    status = co_await host.read_one(reg::kLinkStatus);
    if (!((status >> link) & 1) || ((status >> (4 + link)) & 1))
        log.error("LINK_STATUS 0x%08x with the MAC training and its receiver out of lock, receiver %d locked and "
                  "peer not locked expected", status, link);

    // The MAC's receiver locks on the design's training words. Its status words are lost for a
    // while, so the design trains on with the MAC locked and the MAC sees the status cadence of
    // a training transmitter.
    uint64_t training = mac.counters.training_received;
    mac.set_status_errors(true);
    mac.set_receive_errors(false);
    limit = bench.kernel.now() + 10 * kUs;
    while (!mac.receiver.locked && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kNs * 50);
    mac.counters.status_gap_max = 0;
    co_await bench.kernel.delay(20 * kUs);
    uint64_t trained = mac.counters.training_received - training;
    uint32_t gap = mac.counters.status_gap_max;
    mac.set_status_errors(false);
    if (!mac.receiver.locked || trained < 500)
        log.error("link %d: the MAC %s and received %" PRIu64 " training words in 20 us", link,
                  mac.receiver.locked ? "locked" : "did not lock", trained);
    if (gap >= 256)
        log.error("link %d: %u training words from the design without a status word", link, gap);
    log.note("link %d: the design trained with the MAC locked, %" PRIu64 " training words, status words at most %u "
             "words apart", link, trained, gap + 1);

    // the design learns that the MAC's receiver is locked, and both sides return to traffic
    if (!co_await bench.links_up(2 * bench.frame()))
        log.error("link %d did not recover", link);
    co_await bench.frames(bench.setup.frames);

    if (mac.counters.status_gap_max >= 256)
        log.error("link %d: %u words from the design without a status word", link, mac.counters.status_gap_max);

    // maps that the design sent before it learned of the MAC's failure never reached the MAC
    Time outage = bench.kernel.now() - failed;
    for (int q = 0; q < 4; ++q) {
        int port = 4 * link + q;
        if (bench.board->maps_checked(port) < maps[q] + 3)
            log.error("port %d: maps did not resume after the link recovered", port);
        PortCounts counts = co_await quiet_counts(bench, port);
        int64_t unseen = static_cast<int64_t>(counts.maps_sent) - static_cast<int64_t>(bench.board->maps_since_reset(port));
        if (unseen < 0 || unseen > outage / bench.frame() + 1)
            log.error("port %d: MAPS_SENT %u, the MAC received %" PRIu64 " maps", port, counts.maps_sent,
                      bench.board->maps_since_reset(port));
        else
            bench.board->add_unseen_maps(port, static_cast<uint64_t>(unseen));
    }
    co_await check_registers(bench, false, link);
}

// The receiver of link 0 loses lock for 1.7 us just after port 0's boundary of window w, and a
// report of port 0 for window w is sent into the stopped clock. The link relocks before port
// 0's next boundary, so the first marker after the relock is port 1's. Port 0 must stay static
// until its own first marker, and window w must be computed statically.
Task<void> model_rejoin_own_marker(Bench &bench) {
    Log &log = Log::get();
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);

    Kernel *kernel = &bench.kernel;
    auto relocked = std::make_shared<Time>(kNever);
    auto first_marker = std::make_shared<std::array<int64_t, 4>>();
    auto first_order = std::make_shared<std::vector<int>>();
    first_marker->fill(-1);
    auto previous_lock = mac.on_peer_lock;
    mac.on_peer_lock = [previous_lock, relocked, kernel](int m, bool locked) {
        previous_lock(m, locked);
        if (locked && *relocked == kNever)
            *relocked = kernel->now();
    };
    auto previous_marker = mac.on_marker;
    mac.on_marker = [previous_marker, relocked, first_marker, first_order](int m, int q, uint32_t frame) {
        previous_marker(m, q, frame);
        if (*relocked != kNever && (*first_marker)[q] < 0) {
            (*first_marker)[q] = frame;
            first_order->push_back(q);
        }
    };
    auto modes = std::make_shared<std::map<std::pair<int, uint32_t>, int>>();
    bench.board->on_checked = [modes, link](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (port / 4 == link)
            (*modes)[{port % 4, frame}] = dba::unpack_map_header(payloads.front()).mode;
    };

    // reports of port 0 in window w, sent while the clock is stopped
    uint32_t w = mac.current_frame(0) + 1;
    mac.set_report_offsets(0, w, {kUs, 1200 * kNs});
    co_await until_frame(bench, 0, w);
    Time boundary = mac.last_boundary(0);
    co_await bench.kernel.until(boundary + 300 * kNs);
    bench.board->loss_begin(link);
    mac.stop_clock(true);
    co_await bench.kernel.until(boundary + 2 * kUs);
    mac.stop_clock(false);
    co_await bench.frames(bench.setup.frames);
    bench.board->on_checked = nullptr;

    std::vector<uint16_t> lost = mac.reports_sent_order(0, w);
    if (lost.empty())
        log.error("port 0 sent no report in window %u while the clock was stopped", w);
    if (*relocked == kNever) {
        log.error("link %d never relocked", link);
        co_return;
    }
    log.note("link %d relocked %.3f us after port 0's boundary of frame %u", link, (*relocked - boundary) / 1e6, w);
    if (first_order->empty() || first_order->front() != 1)
        log.error("the first marker after the relock is not port 1's, so the scenario was not reached");
    if ((*first_marker)[0] != static_cast<int64_t>(w + 1))
        log.error("port 0's first marker after the relock is frame %" PRId64 ", frame %u expected", (*first_marker)[0],
                  w + 1);

    // Each port rejoins with the window that its own first marker opened. The window that
    // marker closed saw the loss and is static, and the one before closed ahead of the loss.
    for (int q = 0; q < 4; ++q) {
        if ((*first_marker)[q] < 0) {
            log.error("port %d sent no marker after the relock", 4 * link + q);
            continue;
        }
        uint32_t marker = static_cast<uint32_t>((*first_marker)[q]);
        for (uint32_t frame = marker; frame != marker + 4; ++frame) {
            auto found = modes->find({q, frame});
            int expected = frame == marker + 1 ? 2 : 0;
            if (found == modes->end())
                log.error("port %d: no map of frame %u", 4 * link + q, frame);
            else if (found->second != expected)
                log.error("port %d: map of frame %u has mode %d, %d expected from the first marker %u after the "
                          "relock", 4 * link + q, frame, found->second, expected, marker);
        }
    }
    auto window_w = modes->find({0, w + 2});
    if (window_w == modes->end() || window_w->second != static_cast<int>(dba::Mode::static_loss))
        log.error("port 0: window %u, which lost a report, was not computed static after loss", w);
    co_await check_registers(bench, false);
}

// A batch of ID and SLA writes committed at a time that a bisection moves onto the dispatch of
// the port's window, so that the commit meets the lane taking the port. Every map must come
// from one generation, and over the rounds the batch must land both before and after the
// dispatch.
Task<void> model_batch_race(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = static_cast<int>(bench.options.number("port", 0));
    const int rounds = static_cast<int>(bench.options.number("rounds", 18));
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();

    // A longer sweep leaves more time between the reads of slot 0 in pass 1 and in pass 3,
    // so that more of the commits after the dispatch would reach the computation.
    co_await post_slots(host, port, static_cast<uint32_t>(bench.options.number("race_slots", 128)));
    co_await host.commit(port);
    co_await bench.frames(3);

    auto generations = std::make_shared<std::map<uint32_t, uint16_t>>();
    bench.board->on_checked = [generations, port](int p, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (p == port)
            (*generations)[frame] = dba::unpack_map_header(payloads.front()).generation;
    };

    // commit offsets from the MAC boundary, bisected between an early and a late bound
    double early = -1.0, late = 6.0;
    int early_seen = 0, late_seen = 0;
    for (int round = 0; round < rounds; ++round) {
        double offset = round == 0 ? early : round == 1 ? late : round < rounds - 6 ? (early + late) / 2
                                                                                    : (round % 2 ? late : early);

        // The ID word of slot 0 and two SLA words, each between its provisioned value and
        // another. The rates change their fractions, so a write-back that took a rate from a
        // batch that pass 1 did not see shows in the grants of later frames.
        const PortSetup &provisioned = bench.setup.ports[port];
        dba::IdWord id = bench.board->state(port).id[0];
        id.alloc_id ^= 0x2000;
        id.burst_profile ^= 3;
        PostedEntry id_entry;
        id_entry.table_address = (reg::kTableId << 16) | static_cast<uint32_t>(dba::kSlots * port);
        id_entry.data = dba::pack_id(id);
        co_await host.post(id_entry);
        for (int slot = 0; slot < 2; ++slot) {
            dba::SlaWord sla = bench.board->state(port).sla[slot];
            const dba::SlaWord &own = provisioned.slots[slot].sla;
            bool changed = sla.f != own.f;
            sla.f = changed ? own.f : own.f + 25;
            sla.a = changed ? own.a : own.a + 41;
            sla.m = changed ? own.m : own.m / 2 + 1;
            PostedEntry entry;
            entry.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + slot);
            entry.data = dba::pack_sla(sla);
            co_await host.post(entry);
        }
        Time boundary = mac.next_boundary_estimate(port % 4);
        uint32_t frame = mac.current_frame(port % 4) + 1;
        Time start = boundary + static_cast<Time>(offset * kUs) - kWriteTakesEffect;
        if (start < bench.kernel.now() + kUs) {
            start += bench.frame();
            ++frame;
        }
        co_await bench.kernel.until(start);
        co_await host.commit(port);

        // the map of frame + 1 comes from the window that marker frame closes
        co_await until_frame(bench, port, frame + 1);
        co_await bench.kernel.until(mac.last_boundary(port % 4) + static_cast<Time>(0.75 * bench.frame()));
        auto generation = [&](uint32_t f) -> int {
            auto found = generations->find(f);
            return found == generations->end() ? -1 : found->second;
        };
        int before = generation(frame), next = generation(frame + 1), after = generation(frame + 2);
        bool landed_early = before >= 0 && next == (before + 1) % 65536 && after == next;
        bool landed_late = before >= 0 && next == before && after == (before + 1) % 65536;
        log.note("commit %.4f us after boundary %u: generations %d %d %d, %s", offset, frame, before, next, after,
                 landed_early ? "before the dispatch" : landed_late ? "after the dispatch" : "neither");
        if (landed_early) {
            ++early_seen;
            if (round >= 2 && round < rounds - 6)
                early = offset;
        } else if (landed_late) {
            ++late_seen;
            if (round >= 2 && round < rounds - 6)
                late = offset;
        } else {
            log.error("commit %.4f us after boundary %u: generations %d %d %d in the maps of frames %u to %u", offset,
                      frame, before, next, after, frame, frame + 2);
        }
        if ((round == 0 && !landed_early) || (round == 1 && !landed_late))
            log.error("the first two commits did not straddle the dispatch");
    }
    bench.board->on_checked = nullptr;
    log.note("dispatch between %.4f and %.4f us after the boundary; %d commits before it, %d after", early, late,
             early_seen, late_seen);
    if (early_seen < 2 || late_seen < 2)
        log.error("the bisection did not land a commit on each side of the dispatch");
    co_await check_registers(bench, true);
}

// A stored ID or SLA word is preloaded with a data bit flipped after encoding (+dba_table_flip
// with its table and context). The first read corrects it, and the bank writes the corrected
// word back from its correction register once the register holds the word's check bits, so
// ECC_CORRECTED stops after the first reads, every map matches the model and the host reads
// the provisioned word back clean. The word is not in row 0 of its bank, because an idle bank
// reads row 0, which a correction written with stale check bits could copy unnoticed.
Task<void> model_correction_written(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int table = static_cast<int>(bench.options.number("dba_table_flip_table", 1));
    const int context = static_cast<int>(bench.options.number("dba_table_flip_context", 0));
    const int port = context / dba::kSlots;
    const int slot = context % dba::kSlots;
    constexpr int kBanks = 8;
    if (context / kBanks == 0)
        log.error("the flipped word of context %d is in row 0 of its bank", context);

    co_await bench.start();
    co_await bench.frames(3);
    std::vector<uint32_t> first = co_await host.read(reg::kEccCorrected, 2);
    if (first[0] == 0)
        log.error("ECC_CORRECTED is 0 after three frames with a flipped bit in context %d", context);
    if (first[1] != 0)
        log.error("ECC_UNCORRECT %u after three frames with a single flipped bit", first[1]);

    co_await bench.frames(4);
    std::vector<uint32_t> second = co_await host.read(reg::kEccCorrected, 2);
    if (second[0] != first[0] || second[1] != 0)
        log.error("ECC_CORRECTED %u and ECC_UNCORRECT %u four frames after %u and %u, so the corrected word "
                  "was not written back", second[0], second[1], first[0], first[1]);

    // the host read goes through the same correction path, and the word must be clean by now
    QspiHost::TableResult word =
        co_await host.table_read(table == 0 ? reg::kTableId : reg::kTableSla, static_cast<uint32_t>(context));
    uint64_t expected = table == 0 ? dba::pack_id(bench.board->state(port).id[slot])
                                   : dba::pack_sla(bench.board->state(port).sla[slot]);
    if (word.timed_out || word.error || word.data != expected)
        log.error("%s word of port %d slot %d reads %s%s0x%016" PRIx64 ", 0x%016" PRIx64 " expected",
                  table == 0 ? "ID" : "SLA", port, slot, word.timed_out ? "timed out " : "",
                  word.error ? "error " : "", word.data, expected);
    log.note("ECC_CORRECTED %u after three frames and %u after seven", first[0], second[0]);
    co_await check_registers(bench, true, -1, nullptr, first[0]);
}

// Context words of port 0 read over the host port, one slot per frame in the quiet part of the
// port's frame, against the contexts of the reference model. A write-back that the write-back
// queue lost, repeated or wrote to another row shows as a mismatch.
Task<void> model_context_write_back(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const int slots = static_cast<int>(bench.setup.ports[port].config.n);

    co_await bench.start();
    co_await bench.frames(3);

    int compared = 0, granted = 0;
    for (int attempt = 0; compared < slots && attempt < 2 * slots; ++attempt) {
        co_await bench.kernel.until(bench.mid_frame(port, 0.35));
        uint64_t before = bench.board->maps_checked(port);
        QspiHost::TableResult word =
            co_await host.table_read(reg::kTableContext, static_cast<uint32_t>(dba::kSlots * port + compared));
        if (bench.board->maps_checked(port) != before)
            continue;
        uint64_t expected = dba::pack_context(bench.board->state(port).context[compared]);
        if (word.timed_out || word.error || word.data != expected)
            log.error("context word of port %d slot %d reads %s%s0x%016" PRIx64 ", 0x%016" PRIx64 " expected",
                      port, compared, word.timed_out ? "timed out " : "", word.error ? "error " : "", word.data,
                      expected);
        if (bench.board->state(port).context[compared].last_grant != 0)
            ++granted;
        ++compared;
    }
    log.note("%d context words of port %d compared, %d with a grant", compared, port, granted);
    if (compared < slots)
        log.error("only %d of %d context words of port %d read in the quiet part of a frame", compared, slots, port);
    if (granted == 0)
        log.error("no compared context word of port %d holds a grant, so the check shows nothing", port);
    co_await check_registers(bench, true);
}

}

void add_scenario_tests(std::map<std::string, TestBody> &registry) {
    registry["deadline_misses"] = deadline_misses;
    registry["model_clear_waits"] = model_clear_waits;
    registry["model_static_maps_during_loss"] = model_static_maps_during_loss;
    registry["model_status_during_training"] = model_status_during_training;
    registry["model_rejoin_own_marker"] = model_rejoin_own_marker;
    registry["model_batch_race"] = model_batch_race;
    registry["model_correction_written"] = model_correction_written;
    registry["model_context_write_back"] = model_context_write_back;
}

}
