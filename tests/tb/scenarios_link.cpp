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

constexpr uint16_t kRxDropped = 0x000B;
constexpr uint16_t kFormatError = 0x000E;
constexpr uint32_t kAlarmOverflow = 1u << 6;
constexpr uint32_t kAlarmQueueFull = 1u << 7;
constexpr uint32_t kAllOnes = 0xFFFFFFFF;

// a receiver takes about 80 us from the start of training words to lock
constexpr Time kRelock = 200 * kUs;

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

double frame_phase(Bench &bench, int port) {
    Time to_next = bench.macs[port / 4]->next_boundary_estimate(port % 4) - bench.kernel.now();
    return 1.0 - static_cast<double>(to_next) / static_cast<double>(bench.frame());
}

// waits until the current frame of a port is between two fractions
Task<void> inside_frame(Bench &bench, int port, double from, double to) {
    double phase = frame_phase(bench, port);
    if (phase < from || phase > to)
        co_await bench.kernel.until(bench.mid_frame(port, from));
}

Task<std::array<uint32_t, dba::kLinks>> link_counters(Bench &bench, uint16_t first) {
    std::vector<uint32_t> values = co_await bench.host->read(first, dba::kLinks);
    co_return std::array<uint32_t, dba::kLinks>{values[0], values[1], values[2]};
}

Task<std::array<uint32_t, dba::kPorts>> rejected_reports(Bench &bench) {
    std::array<uint32_t, dba::kPorts> counts{};
    for (int port = 0; port < dba::kPorts; ++port)
        counts[port] = co_await bench.host->read_one(reg::port_base(port) + reg::kReportsRejected);
    co_return counts;
}

// the MAC of a link must never lose lock or see the design's receiver out of lock
struct LockWatch {
    int own_losses = 0;
    int peer_losses = 0;
};

std::shared_ptr<LockWatch> watch_locks(Mac &mac) {
    auto watch = std::make_shared<LockWatch>();
    auto own = mac.on_own_lock;
    mac.on_own_lock = [own, watch](int link, bool locked) {
        own(link, locked);
        if (!locked)
            ++watch->own_losses;
    };
    auto peer = mac.on_peer_lock;
    mac.on_peer_lock = [peer, watch](int link, bool locked) {
        peer(link, locked);
        if (!locked)
            ++watch->peer_losses;
    };
    return watch;
}

// Words of every type that the design does not receive, idle words with a payload, reports
// and markers with their reserved bits set, and reports out of their window or beyond n, all
// on link 1 with good seq and CRC-8. Only the foreign types count as format errors, the
// reserved bits and idle payloads are ignored, and the two kinds of bad report are rejected.
Task<void> format_errors(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 1;
    const int port = 4 * link + 1;
    Mac &mac = *bench.macs[link];
    mac.set_reserved_bits(true);
    mac.set_idle_payload(0x0123456789ABCDEFull);
    co_await bench.start();
    co_await bench.frames(2);

    co_await host.write_one(reg::kAlarm, 0x1FF);
    auto formats_before = co_await link_counters(bench, kFormatError);
    auto rejected_before = co_await rejected_reports(bench);
    for (int m = 0; m < dba::kLinks; ++m)
        if (formats_before[m] != 0)
            log.error("FORMAT_ERROR_%d reads %u before any bad word was sent", m, formats_before[m]);

    // two words of each foreign type, some of them back to back
    const uint8_t foreign[] = {0x3, 0x6, 0x7, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF};
    uint64_t random = bench.setup.seed * 131 + 7;
    int sent_foreign = 0;
    for (int round = 0; round < 2; ++round) {
        for (uint8_t type : foreign) {
            Mac::RawWord word;
            word.type = type;
            word.payload = mix(random++);
            mac.send_raw(word);
            ++sent_foreign;
            if (round == 0 || type % 3 == 0)
                co_await bench.kernel.delay(static_cast<Time>(0.9 * kUs + (mix(random++) % 2000) * kNs));
        }
    }

    // reports that ingest must reject: beyond n, and for a window other than the open one
    const dba::PortConfig &config = bench.board->state(port).config;
    int sent_rejects = 0;
    for (int k = 0; k < 4; ++k) {
        co_await inside_frame(bench, port, 0.3, 0.6);
        uint32_t window = mac.current_frame(port % 4);
        Mac::RawWord beyond;
        beyond.type = static_cast<uint8_t>(dba::WordType::report);
        beyond.payload = dba::pack_report(port % 4, window & 3, static_cast<uint16_t>(config.n + 37 * k), 4000);
        Mac::RawWord elsewhere;
        elsewhere.type = beyond.type;
        elsewhere.payload = dba::pack_report(port % 4, (window + 2) & 3, static_cast<uint16_t>(k), 5000);
        mac.send_raw(beyond);
        mac.send_raw(elsewhere);
        sent_rejects += 2;
        co_await bench.frames(1);
    }
    while (mac.raw_pending() != 0)
        co_await bench.kernel.delay(kUs);
    co_await bench.kernel.delay(2 * kUs);

    auto formats = co_await link_counters(bench, kFormatError);
    auto rejected = co_await rejected_reports(bench);
    for (int m = 0; m < dba::kLinks; ++m) {
        uint32_t counted = formats[m] - formats_before[m];
        uint32_t expected = m == link ? static_cast<uint32_t>(sent_foreign) : 0;
        if (counted != expected)
            log.error("FORMAT_ERROR_%d moved by %u, %u words of a foreign type were sent on the link", m, counted,
                      expected);
    }
    for (int p = 0; p < dba::kPorts; ++p) {
        uint32_t counted = rejected[p] - rejected_before[p];
        uint32_t expected = p == port ? static_cast<uint32_t>(sent_rejects) : 0;
        if (counted != expected)
            log.error("port %d REPORTS_REJECTED moved by %u, %u reports out of window or beyond n expected", p,
                      counted, expected);
    }
    log.note("link %d: %d foreign words, %d bad reports, %" PRIu64 " reports and markers with reserved bits set",
             link, sent_foreign, sent_rejects, mac.counters.reports_sent + mac.counters.markers_sent);

    // none of it is a loss of lock
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if (alarm & 0x47)
        log.error("ALARM 0x%08x after bad words on link %d, no loss and no overflow expected", alarm, link);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// One word of link 2 loses its last beat, so every later word is misaligned. The design must
// declare loss on the CRC-8 errors, report it, train, and bring the ports back.
Task<void> short_word(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 2;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(2);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, 1u << link);
    co_await inside_frame(bench, 4 * link, 0.3, 0.6);

    bench.board->loss_begin(link);
    Time cut = bench.kernel.now();
    mac.cut_next_word(1);
    // 8 errors, a status word at least every 256 words and the synchronizers
    Time limit = cut + 10 * kUs;
    while (mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (mac.peer_locked())
        log.error("link %d: no status word with rx_locked = 0 within 10 us of a word cut short", link);
    else
        log.note("link %d: loss reported to the MAC %.2f us after the short word", link,
                 (bench.kernel.now() - cut) / 1e6);
    uint32_t status = co_await host.read_one(reg::kLinkStatus);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    co_await bench.kernel.delay(kUs);
    if ((status >> link) & 1)
        log.error("LINK_STATUS 0x%08x after a word cut short, receiver %d still locked", status, link);
    if (!((alarm >> link) & 1) || bench.top.irq_n != 0)
        log.error("ALARM 0x%08x and irq_n %s after link %d lost lock", alarm, bench.top.irq_n ? "high" : "low", link);

    if (!co_await bench.links_up(kRelock))
        log.error("link %d did not relock after a word cut short", link);
    co_await host.write_one(reg::kAlarmMask, 0);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// Single CRC-8 errors leave the lock alone, because the seq check counts the bad words. A good
// word whose seq skips ahead is a loss of lock.
Task<void> sequence_error(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 0;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(2);
    co_await host.write_one(reg::kAlarm, 0x1FF);

    // lone bad words, 360 words apart
    for (int k = 0; k < 3; ++k) {
        Mac::RawWord bad;
        bad.bad_crc = true;
        mac.send_raw(bad);
        co_await bench.kernel.delay(12 * kUs);
    }
    uint32_t status = co_await host.read_one(reg::kLinkStatus);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if (!(status & 1) || (alarm & 1) || !mac.peer_locked())
        log.error("link %d: LINK_STATUS 0x%08x ALARM 0x%08x after three lone CRC-8 errors, still locked expected",
                  link, status, alarm);

    co_await inside_frame(bench, 0, 0.3, 0.6);
    bench.board->loss_begin(link);
    Time jump = bench.kernel.now();
    Mac::RawWord skipped;
    skipped.seq_jump = 5;
    mac.send_raw(skipped);
    Time limit = jump + 10 * kUs;
    while (mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (mac.peer_locked())
        log.error("link %d: no status word with rx_locked = 0 within 10 us of a seq error", link);
    else
        log.note("link %d: loss reported to the MAC %.2f us after the seq error", link,
                 (bench.kernel.now() - jump) / 1e6);
    status = co_await host.read_one(reg::kLinkStatus);
    alarm = co_await host.read_one(reg::kAlarm);
    if ((status & 1) || !(alarm & 1))
        log.error("link %d: LINK_STATUS 0x%08x ALARM 0x%08x after a seq error, loss expected", link, status, alarm);

    if (!co_await bench.links_up(kRelock))
        log.error("link %d did not relock after the seq error", link);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// The lanes of link 1 arrive up to two beats apart, with bits between, and later in another
// order, which the receiver must take out at training.
Task<void> lane_deskew(Bench &bench) {
    Log &log = Log::get();
    const int link = 1;
    Mac &mac = *bench.macs[link];
    bench.setup.links[link].lane_skew = {0, 8, 5, 2};
    co_await bench.start();
    co_await bench.frames(3);

    bench.board->loss_begin(link);
    bench.setup.links[link].lane_skew = {7, 0, 8, 3};
    Time limit = bench.kernel.now() + 20 * kUs;
    while (mac.peer_locked() && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (mac.peer_locked())
        log.error("link %d: the design's receiver kept its lock after the lanes moved", link);
    if (!co_await bench.links_up(kRelock))
        log.error("link %d did not relock with its lanes moved", link);
    co_await bench.frames(bench.setup.frames);

    std::array<uint32_t, dba::kLinks> formats = co_await link_counters(bench, kFormatError);
    if (formats[link] != 0)
        log.error("FORMAT_ERROR_%d reads %u after skewed lanes", link, formats[link]);
    co_await check_registers(bench, false);
}

// Ingest of link 0 is held while the clear of port 0 waits for a 512-slot computation: a second
// marker right after marker K closes window K at once, and window K - 1 has just been
// dispatched. Meanwhile the MAC sends reports of port 1 beyond its n without a pause, so the
// RX FIFO fills and drops. Every report must be either dropped and counted in RX_DROPPED_0 or
// read and rejected, alarm bit 6 must be set, and the link and later windows must go on.
Task<void> rx_fifo_overflow(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 0;
    const int port = 0;
    const int flooded = 1;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);

    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, kAlarmOverflow);
    auto dropped_before = co_await link_counters(bench, kRxDropped);
    auto rejected_before = co_await rejected_reports(bench);
    for (int m = 0; m < dba::kLinks; ++m)
        if (dropped_before[m] != 0)
            log.error("RX_DROPPED_%d reads %u before any overflow", m, dropped_before[m]);
    co_await bench.kernel.delay(kUs);
    if (bench.top.irq_n == 0)
        log.error("irq_n low before any overflow");

    // the marker of frame K is followed by the marker of K + 1
    co_await inside_frame(bench, port, 0.5, 0.9);
    const uint32_t frame = mac.current_frame(port) + 1;
    const Time flood_length = 26 * kUs;
    const auto first_slot = static_cast<uint16_t>(bench.board->state(4 * link + flooded).config.n);
    mac.mute_window(port, frame);
    auto flood_start = std::make_shared<Time>(kNever);
    auto counted_from = std::make_shared<std::array<uint64_t, 2>>();
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    auto previous = mac.on_marker;
    mac.on_marker = [=](int m, int q, uint32_t f) {
        previous(m, q, f);
        if (q != port || f != frame)
            return;
        Mac::RawWord early;
        early.type = static_cast<uint8_t>(dba::WordType::marker);
        early.payload = dba::pack_marker(port, frame + 1);
        own->send_raw(early);
        *flood_start = kernel->now();
        *counted_from = {own->counters.flood_sent, own->counters.flood_status};
        own->flood(flooded, first_slot, kernel->now() + flood_length);
    };
    Time limit = bench.kernel.now() + bench.frame();
    while (*flood_start == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    if (*flood_start == kNever) {
        log.error("port %d: marker %u was never sent", port, frame);
        co_return;
    }
    co_await bench.kernel.until(*flood_start + flood_length + 4 * kUs);
    mac.on_marker = previous;

    uint64_t flood = mac.counters.flood_sent - (*counted_from)[0];
    uint64_t status_words = mac.counters.flood_status - (*counted_from)[1];
    auto dropped = co_await link_counters(bench, kRxDropped);
    auto rejected = co_await rejected_reports(bench);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    co_await bench.kernel.delay(kUs);
    bool irq = bench.top.irq_n == 0;
    uint64_t lost = dropped[link] - dropped_before[link];
    uint64_t read = rejected[4 * link + flooded] - rejected_before[4 * link + flooded];
    log.note("link %d: %" PRIu64 " reports in %.1f us with %" PRIu64 " status words, %" PRIu64 " dropped, %" PRIu64
             " rejected by ingest", link, flood, flood_length / 1e6, status_words, lost, read);
    if (lost == 0)
        log.error("RX_DROPPED_%d did not move while ingest was held for a 512-slot computation", link);
    if (lost + read < flood || lost + read > flood + status_words)
        log.error("link %d: %" PRIu64 " reports sent, %" PRIu64 " dropped and %" PRIu64 " rejected, so %s", link,
                  flood, lost, read, lost + read < flood ? "reports were lost uncounted" : "words were counted twice");
    for (int m = 0; m < dba::kLinks; ++m)
        if (m != link && dropped[m] != dropped_before[m])
            log.error("RX_DROPPED_%d moved from %u to %u without an overflow on its link", m, dropped_before[m],
                      dropped[m]);
    for (int p = 0; p < dba::kPorts; ++p)
        if (p != 4 * link + flooded && rejected[p] != rejected_before[p])
            log.error("port %d REPORTS_REJECTED moved from %u to %u", p, rejected_before[p], rejected[p]);
    if (!(alarm & kAlarmOverflow) || !irq)
        log.error("ALARM 0x%08x and irq_n %s after words were dropped, bit 6 and irq_n low expected", alarm,
                  irq ? "low" : "high");
    if (alarm & 0x7)
        log.error("ALARM 0x%08x: link lost lock during the overflow", alarm);

    // later windows are whole again
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await bench.frames(bench.setup.frames);
    alarm = co_await host.read_one(reg::kAlarm);
    auto after = co_await link_counters(bench, kRxDropped);
    if ((alarm & kAlarmOverflow) || after[link] != dropped[link])
        log.error("ALARM 0x%08x and RX_DROPPED_%d %u after the flood ended, %u expected", alarm, link, after[link],
                  dropped[link]);
    co_await host.write_one(reg::kAlarmMask, 0);
    co_await check_registers(bench, false);
}

// a table write posted behind the scoreboard's back, for a batch that must never take effect
Task<void> post_unrecorded(QspiHost &host, uint32_t table_address, uint64_t data) {
    co_await host.write(reg::kTableAddr,
                        {table_address, static_cast<uint32_t>(data), static_cast<uint32_t>(data >> 32), reg::kCmdPost});
}

Task<uint32_t> posted_entries(QspiHost &host) { co_return (co_await host.table_status() >> 8) & 0xFF; }

// 64 posted entries of port 2 fill the queue. A further table write and a PW register write
// are dropped with alarm bit 7, and the commit discards the whole batch. A batch of 63 entries
// that writes some entries several times is then applied whole and in order.
Task<void> posted_queue_full(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 2;
    co_await bench.start();
    co_await bench.frames(2);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after provisioning");
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, kAlarmQueueFull);

    const dba::PortState &state = bench.board->state(port);
    const int slots = state.config.n;
    auto table_address = [port](uint32_t table, int slot) {
        return (table << 16) | static_cast<uint32_t>(dba::kSlots * port + slot);
    };
    auto changed = [&state, slots](int entry) {
        dba::SlaWord sla = state.sla[entry % slots];
        sla.f += 4 * static_cast<uint32_t>(entry / slots + 1);
        return sla;
    };

    // the queue fills
    for (int entry = 0; entry < static_cast<int>(reg::kPostedQueue); ++entry) {
        co_await post_unrecorded(host, table_address(reg::kTableSla, entry % slots), dba::pack_sla(changed(entry)));
        if (entry == 0 || entry == 31 || entry == 63) {
            uint32_t posted = co_await posted_entries(host);
            if (posted != static_cast<uint32_t>(entry + 1))
                log.error("TABLE_STATUS shows %u posted entries after %d posts", posted, entry + 1);
        }
    }
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if (alarm & kAlarmQueueFull)
        log.error("ALARM 0x%08x with 64 entries posted, the queue holds 64", alarm);

    // a table write and a PW register write are dropped
    co_await post_unrecorded(host, table_address(reg::kTableSla, 0), dba::pack_sla(changed(64)));
    uint32_t posted = co_await posted_entries(host);
    alarm = co_await host.read_one(reg::kAlarm);
    co_await bench.kernel.delay(kUs);
    if (posted != reg::kPostedQueue || !(alarm & kAlarmQueueFull) || bench.top.irq_n != 0)
        log.error("a table write to the full queue: %u entries posted, ALARM 0x%08x, irq_n %s; 64, bit 7 and low "
                  "expected", posted, alarm, bench.top.irq_n ? "high" : "low");
    co_await host.write_one(reg::kAlarm, kAlarmQueueFull);
    co_await host.write_one(reg::port_base(port) + reg::kSlotsInUse, static_cast<uint32_t>(slots - 1));
    posted = co_await posted_entries(host);
    alarm = co_await host.read_one(reg::kAlarm);
    if (posted != reg::kPostedQueue || !(alarm & kAlarmQueueFull))
        log.error("a register write to the full queue: %u entries posted, ALARM 0x%08x; 64 and bit 7 expected",
                  posted, alarm);

    // the commit discards the broken batch
    co_await host.write_one(reg::kTableCmd, reg::kCmdCommit | (static_cast<uint32_t>(port) << 4));
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("the commit of a broken batch left entries in the queue");
    for (int slot = 0; slot < slots; ++slot) {
        QspiHost::TableResult sla = co_await host.table_read(reg::kTableSla, dba::kSlots * port + slot);
        uint64_t expected = dba::pack_sla(state.sla[slot]);
        if (sla.timed_out || sla.error || sla.data != expected)
            log.error("port %d slot %d SLA 0x%016" PRIx64 " after a discarded batch, 0x%016" PRIx64 " expected", port,
                      slot, sla.data, expected);
    }
    uint32_t in_use = co_await host.read_one(reg::port_base(port) + reg::kSlotsInUse);
    if (in_use != static_cast<uint32_t>(slots))
        log.error("port %d N_SLOTS %u after a dropped write, %d expected", port, in_use, slots);
    co_await bench.frames(2);

    // 63 entries that overwrite one another, applied whole and in posting order
    co_await host.write_one(reg::kAlarm, 0x1FF);
    std::vector<uint64_t> final_sla(slots);
    for (int entry = 0; entry < static_cast<int>(reg::kPostedQueue) - 1; ++entry) {
        if (entry == 20 || entry == 41) {
            PostedEntry count;
            count.is_register = true;
            count.port = port;
            count.offset = reg::kSlotsInUse;
            count.value = static_cast<uint32_t>(entry == 20 ? slots - 2 : slots);
            co_await host.post(count);
            continue;
        }
        dba::SlaWord sla = changed(entry + 3);
        PostedEntry write;
        write.table_address = table_address(reg::kTableSla, entry % slots);
        write.data = dba::pack_sla(sla);
        final_sla[entry % slots] = write.data;
        co_await host.post(write);
    }
    posted = co_await posted_entries(host);
    if (posted != reg::kPostedQueue - 1)
        log.error("TABLE_STATUS shows %u posted entries after 63 posts", posted);
    co_await host.commit(port);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after a batch of 63 entries");
    alarm = co_await host.read_one(reg::kAlarm);
    if (alarm & kAlarmQueueFull)
        log.error("ALARM 0x%08x after a batch that fitted the queue", alarm);
    for (int slot = 0; slot < slots; ++slot) {
        QspiHost::TableResult sla = co_await host.table_read(reg::kTableSla, dba::kSlots * port + slot);
        if (sla.timed_out || sla.error || sla.data != final_sla[slot])
            log.error("port %d slot %d SLA 0x%016" PRIx64 ", the last posted write was 0x%016" PRIx64, port, slot,
                      sla.data, final_sla[slot]);
    }
    in_use = co_await host.read_one(reg::port_base(port) + reg::kSlotsInUse);
    if (in_use != static_cast<uint32_t>(slots))
        log.error("port %d N_SLOTS %u, the last posted write was %d", port, in_use, slots);
    co_await host.write_one(reg::kAlarmMask, 0);
    co_await bench.frames(4);
    co_await check_registers(bench, true);
}

// The MAC's receiver fails 2 us into a map of 512 records, so the design starts to train while
// its TX FIFO holds the rest of that map. Those words must be dropped: after the training the
// MAC must see no record or trailer outside a map.
Task<void> training_drops_queued_words(Bench &bench) {
    Log &log = Log::get();
    const int link = 1;
    const int port = 4 * link;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.board->state(port).config.n != dba::kSlots)
        log.error("port %d has %u slots, the case must give it 512", port, bench.board->state(port).config.n);

    auto header = std::make_shared<Time>(kNever);
    auto words_at_header = std::make_shared<uint64_t>(0);
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    mac.on_header = [header, words_at_header, kernel, own, port](int, const dba::MapHeader &map) {
        if (map.port == port % 4 && *header == kNever) {
            *header = kernel->now();
            *words_at_header = own->counters.words_received;
        }
    };
    Time limit = bench.kernel.now() + 2 * bench.frame();
    while (*header == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    mac.on_header = nullptr;
    if (*header == kNever) {
        log.error("port %d: no map header in two frames", port);
        co_return;
    }

    co_await bench.kernel.until(*header + 2 * kUs);
    uint64_t words_of_map = mac.counters.words_received - *words_at_header;
    uint64_t training_before = mac.counters.training_received;
    std::array<uint64_t, 4> maps{};
    for (int q = 0; q < 4; ++q)
        maps[q] = bench.board->maps_checked(4 * link + q);
    bench.board->disturb(link, 5 * bench.frame());
    mac.set_receive_errors(true);
    Time failed = bench.kernel.now();
    co_await bench.kernel.delay(25 * kUs);
    mac.set_receive_errors(false);
    if (!co_await bench.links_up(kRelock))
        log.error("link %d did not recover after the MAC's receiver failed", link);
    log.note("port %d: map header at %.3f us, MAC receiver failed %.3f us later after %" PRIu64
             " words of the map, link up again at %.3f us", port, *header / 1e6, (failed - *header) / 1e6,
             words_of_map, bench.kernel.now() / 1e6);
    co_await bench.frames(4);

    if (mac.counters.training_received == training_before)
        log.error("link %d: the design sent no training word, so it never trained", link);
    for (int q = 0; q < 4; ++q)
        if (bench.board->maps_checked(4 * link + q) < maps[q] + 3)
            log.error("port %d: maps did not resume after the training", 4 * link + q);
    co_await check_registers(bench, false, link);
}

// The transmitter of link 1 stops taking words from its FIFO for two frames from the moment
// the header of port 4's 512-record map reaches the MAC. The streamer fills the FIFO, and the
// maps that come due meanwhile queue behind it. After the stall the streamer writes them at
// the link word rate while the FIFO stays nearly full, so it waits for room in the middle of a
// map many times and writes two words back to back whenever a slot frees after a wait. The
// FIFO's assertions check every write, and the MAC must receive the later maps whole.
Task<void> tx_fifo_full(Bench &bench) {
    Log &log = Log::get();
    const int link = 1;
    const int port = 4 * link;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(3);
    if (bench.board->state(port).config.n != dba::kSlots)
        log.error("port %d has %u slots, the case must give it 512", port, bench.board->state(port).config.n);

    auto header = std::make_shared<Time>(kNever);
    Kernel *kernel = &bench.kernel;
    Bench *run = &bench;
    mac.on_header = [header, kernel, run, port](int, const dba::MapHeader &map) {
        if (map.port == port % 4 && *header == kNever) {
            *header = kernel->now();
            run->top.tx_stall = 1u << (port / 4);
            kernel->touch();
        }
    };
    Time limit = bench.kernel.now() + 2 * bench.frame();
    while (*header == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    mac.on_header = nullptr;
    if (*header == kNever) {
        log.error("port %d: no map header in two frames", port);
        co_return;
    }

    bench.board->disturb(link, 3 * bench.frame());
    for (int q = 0; q < 4; ++q)
        bench.board->allow_late(4 * link + q, true);
    std::array<uint64_t, 4> maps{};
    for (int q = 0; q < 4; ++q)
        maps[q] = bench.board->maps_checked(4 * link + q);
    co_await bench.kernel.until(*header + 2 * bench.frame());
    bench.top.tx_stall = 0;
    bench.kernel.touch();
    log.note("port %d: map header at %.3f us, transmitter stalled until %.3f us", port, *header / 1e6,
             bench.kernel.now() / 1e6);
    co_await bench.frames(4);
    const uint32_t wait_cycles = bench.top.probe_tx_wait_cycles[link];
    log.note("link %d: the streamer waited for room with words of a map queued in %u engine cycles", link,
             wait_cycles);
    if (wait_cycles < 100)
        log.error("link %d: the streamer waited for room in the middle of a map in %u engine cycles, 100 expected",
                  link, wait_cycles);
    if (bench.board->maps_checked(port) < maps[0] + 1)
        log.error("port %d: the map sent during the stall never completed at the MAC", port);
    for (int q = 0; q < 4; ++q)
        if (bench.board->maps_checked(4 * link + q) < maps[q] + 3)
            log.error("port %d: maps did not resume after the stall", 4 * link + q);

    // the maps held back by two frames of stall are late or dropped, two at most per port
    std::array<uint32_t, dba::kPorts> misses{};
    for (int q = 0; q < 4; ++q) {
        const int p = 4 * link + q;
        bench.board->allow_late(p, false);
        std::vector<uint32_t> values = co_await bench.host->read(reg::port_base(p), 13);
        misses[p] = values[reg::kDeadlineMisses];
        if (misses[p] > 2)
            log.error("port %d: DEADLINE_MISSES %u after a stall of two frames, 2 at most", p, misses[p]);
    }
    co_await check_registers(bench, false, -1, &misses);
}

void set_pll_ur_unlock(Bench &bench, bool unlocked) {
    bench.top.pll_ur_unlock = unlocked ? 1 : 0;
    bench.kernel.touch();
}

// a grid of whole periods of the reference, control and engine clocks
constexpr Time kReleaseGrid = 200 * kNs;

// PLL_UR loses lock in mid-traffic, 4 us into a 13-word QSPI read, and locks again 2 us later.
// That resets the ctrl and eng domains and nothing else. The read is abandoned, the ctrl
// registers and alarms clear, and the links stay locked. Then the first access after the
// reset, a read or a write, starts at offsets swept across the release in 10 ns steps: each
// is either ignored whole or served, and every later offset is served.
Task<void> control_reset(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.start();
    co_await bench.frames(2);
    std::array<std::shared_ptr<LockWatch>, dba::kLinks> watches;
    for (int m = 0; m < dba::kLinks; ++m)
        watches[m] = watch_locks(*bench.macs[m]);

    // a rejected batch leaves alarm bit 8 set, unmasked
    PostedEntry own, other;
    own.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * 3);
    own.data = dba::pack_sla(bench.board->state(3).sla[0]);
    other.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * 4 + 1);
    other.data = dba::pack_sla(bench.board->state(4).sla[1]);
    co_await host.post(own);
    co_await host.post(other);
    co_await host.commit(3);
    co_await host.write_one(reg::kAlarmMask, 1u << 8);
    co_await bench.kernel.delay(kUs);
    if (bench.top.irq_n != 0)
        log.error("irq_n high after a rejected batch with alarm bit 8 unmasked");

    // no window closes with the per-port reset values
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain before the reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(true);
    co_await bench.frames(1);
    co_await bench.kernel.until(bench.mid_frame(0, 0.5));

    bench.board->engine_reset_begin();
    const Time start = bench.kernel.now();
    const Time unlock = start + 4 * kUs;
    const Time relock = start + 6 * kUs;
    Bench *run = &bench;
    auto irq_in_reset = std::make_shared<int>(-1);
    bench.kernel.at(unlock, [run] { set_pll_ur_unlock(*run, true); });
    bench.kernel.at(unlock + kUs / 2, [run, irq_in_reset] { *irq_in_reset = run->top.irq_n; });
    bench.kernel.at(relock, [run] { set_pll_ur_unlock(*run, false); });
    std::vector<uint32_t> words = co_await host.read(reg::port_base(1), 13);
    const dba::PortConfig &config = bench.setup.ports[1].config;
    const uint32_t expected[3] = {config.n, config.capacity, config.overhead};
    for (int k = 0; k < 13; ++k) {
        // nibble c of the transaction is sampled 30 ns into its SCK cycle
        Time first = start + static_cast<Time>(14 + 8 * k) * 100 * kNs + 30 * kNs;
        Time last = first + 7 * 100 * kNs;
        if (last < unlock && k < 3 && words[k] != expected[k])
            log.error("port 1 register %d reads 0x%08x before the reset, 0x%08x expected", k, words[k], expected[k]);
        if (first > unlock + 100 * kNs && words[k] != kAllOnes)
            log.error("word %d of a read cut by the reset reads 0x%08x, the pull-ups give all ones", k, words[k]);
    }
    if (*irq_in_reset != 1)
        log.error("irq_n %s during the ctrl and eng reset", *irq_in_reset == 0 ? "low" : "not sampled");

    // ctrl registers and alarms cleared, receivers still locked
    uint32_t control = co_await host.read_one(reg::kControl);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    uint32_t mask = co_await host.read_one(reg::kAlarmMask);
    uint32_t link_status = co_await host.read_one(reg::kLinkStatus);
    if (control != 0 || alarm != 0 || mask != 0 || bench.top.irq_n == 0)
        log.error("after the ctrl and eng reset CONTROL 0x%08x ALARM 0x%08x ALARM_MASK 0x%08x irq_n %s, all clear "
                  "and high expected", control, alarm, mask, bench.top.irq_n ? "high" : "low");
    if (link_status != 0x77)
        log.error("LINK_STATUS 0x%08x right after the ctrl and eng reset, the links were not reset", link_status);

    // CONTROL clears too: an engine reset held through a PLL_UR reset ends with it
    co_await host.write_one(reg::kControl, 1);
    uint32_t held = co_await host.read_one(reg::kControl);
    set_pll_ur_unlock(bench, true);
    co_await bench.kernel.delay(kUs);
    set_pll_ur_unlock(bench, false);
    co_await bench.kernel.delay(kUs);
    control = co_await host.read_one(reg::kControl);
    uint32_t id = co_await host.read_one(reg::kId);
    if (held != 1 || control != 0 || id != reg::kIdValue)
        log.error("CONTROL 0x%08x with the engine reset written, 0x%08x after a PLL_UR reset, ID 0x%08x; 1, 0 and "
                  "0x%08x expected", held, control, id, reg::kIdValue);

    // first access across the release
    for (int kind = 0; kind < 2; ++kind) {
        const char *name = kind == 0 ? "read" : "write";
        int first_served = -1, ignored = 0;
        for (int offset = 0; offset <= 200; offset += 10) {
            set_pll_ur_unlock(bench, true);
            co_await bench.kernel.delay(kUs / 2);
            uint32_t during = co_await host.read_one(reg::kId);
            if (during != kAllOnes)
                log.error("ID reads 0x%08x while PLL_UR is out of lock, the pull-ups give all ones", during);
            // Every release falls on the grid, so that the offsets of all steps count from one clock
            // phase. Otherwise the release moves by up to a control cycle from step to step, more than
            // the 10 ns between offsets.
            co_await bench.kernel.until((bench.kernel.now() / kReleaseGrid + 1) * kReleaseGrid);
            set_pll_ur_unlock(bench, false);
            co_await bench.kernel.delay(static_cast<Time>(offset) * kNs);
            bool served = false, skipped = false;
            uint32_t value = 0;
            if (kind == 0) {
                value = co_await host.read_one(reg::kId);
                served = value == reg::kIdValue;
                skipped = value == kAllOnes;
            } else {
                co_await host.write_one(reg::kAlarmMask, 0x0F0);
                value = co_await host.read_one(reg::kAlarmMask);
                served = value == 0x0F0;
                skipped = value == 0;
            }
            uint32_t id = co_await host.read_one(reg::kId);
            if (id != reg::kIdValue)
                log.error("ID reads 0x%08x after the first %s %d ns after the release", id, name, offset);
            if (!served && !skipped)
                log.error("first %s %d ns after the release: 0x%08x, neither ignored nor served", name, offset, value);
            if (served && first_served < 0)
                first_served = offset;
            if (skipped) {
                ++ignored;
                if (first_served >= 0)
                    log.error("first %s %d ns after the release was ignored, one at %d ns was served", name, offset,
                              first_served);
            }
        }
        log.note("first %s after the release: ignored up to %d ns, served from %d ns", name, ignored * 10 - 10,
                 first_served);
        if (ignored == 0 || first_served < 0)
            log.error("the %s sweep did not bracket the end of the reset", name);
    }
    bench.board->engine_reset_end();

    for (int port = 0; port < dba::kPorts; ++port)
        co_await bench.provision_registers(port);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after the reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(false);
    bench.board->check_deadlines_from(bench.kernel.now() + 3 * bench.frame());
    co_await bench.frames(6);

    for (int m = 0; m < dba::kLinks; ++m)
        if (watches[m]->own_losses != 0 || watches[m]->peer_losses != 0)
            log.error("link %d: the MAC lost lock %d times and saw the design's receiver out of lock %d times, the "
                      "links are outside a ctrl and eng reset", m, watches[m]->own_losses, watches[m]->peer_losses);
    co_await check_registers(bench, false);
}

// A burst write to an unmapped address is cut by a PLL_UR reset, which ends while the host
// still clocks its data. Its nibbles repeat a whole write of 0xAA to ALARM_MASK, so a slave
// that took up the transfer again after the reset would write ALARM_MASK from one of the 14
// release phases swept here. An abandoned transfer writes nothing.
Task<void> control_reset_abandon(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.start();
    co_await bench.frames(2);
    for (auto &mac : bench.macs)
        mac->hold_markers(true);
    co_await bench.frames(1);
    bench.board->engine_reset_begin();

    const uint8_t unit[14] = {0x3, 0x8, 0x0, 0x0, 0x0, 0x4, 0x0, 0x0, 0x0, 0x0, 0x0, 0x0, 0xA, 0xA};
    std::vector<uint32_t> data(8, 0);
    for (int nibble = 0; nibble < 64; ++nibble)
        data[nibble / 8] |= uint32_t{unit[nibble % 14]} << (28 - 4 * (nibble % 8));
    const uint16_t unmapped = 0x0300;
    Bench *run = &bench;
    int written = 0;
    for (int phase = 0; phase < 14; ++phase) {
        // the data nibbles start in SCK cycle 6; the slave listens again from cycle 20 + phase on
        Time start = bench.kernel.now();
        bench.kernel.at(start + 1000 * kNs, [run] { set_pll_ur_unlock(*run, true); });
        bench.kernel.at(start + static_cast<Time>(2000 + 100 * phase) * kNs, [run] { set_pll_ur_unlock(*run, false); });
        co_await host.write(unmapped, data);
        uint32_t mask = co_await host.read_one(reg::kAlarmMask);
        if (mask != 0) {
            ++written;
            log.error("ALARM_MASK reads 0x%08x after a write to 0x%04x cut by a reset that ended in SCK cycle %d",
                      mask, unmapped, 20 + phase);
            co_await host.write_one(reg::kAlarmMask, 0);
        }
    }
    log.note("%d of 14 release phases wrote ALARM_MASK from the abandoned transfer", written);
    bench.board->engine_reset_end();

    for (int port = 0; port < dba::kPorts; ++port)
        co_await bench.provision_registers(port);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after the reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(false);
    bench.board->check_deadlines_from(bench.kernel.now() + 3 * bench.frame());
    co_await bench.frames(4);
    co_await check_registers(bench, false);
}

// Context words and both report halves read by the host while maps flow. A context word must
// be the one the model wrote back in some computation that the read can have met, and a report
// row the last report of its slot that the MAC sent in that window before or during the read.
Task<void> table_reads_in_traffic(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.start();
    co_await bench.frames(2);

    using Contexts = std::vector<uint64_t>;
    auto history = std::make_shared<std::array<std::vector<Contexts>, dba::kPorts>>();
    Scoreboard *board = bench.board.get();
    auto snapshot = [board](int port) {
        const dba::PortState &state = board->state(port);
        Contexts words(state.config.n);
        for (int slot = 0; slot < state.config.n; ++slot)
            words[slot] = dba::pack_context(state.context[slot]);
        return words;
    };
    for (int port = 0; port < dba::kPorts; ++port)
        (*history)[port].push_back(snapshot(port));
    bench.board->on_checked = [history, snapshot](int port, uint32_t, const std::vector<uint64_t> &) {
        (*history)[port].push_back(snapshot(port));
    };

    struct ContextRead {
        int port, slot;
        uint64_t value;
        size_t first, last;
    };
    std::vector<ContextRead> context_reads;
    auto row = [](const dba::Report &report) { return report.present ? (uint64_t{1} << 24) | report.demand : 0; };
    uint64_t random = bench.setup.seed * 7919 + 3;
    int rounds = static_cast<int>(bench.options.number("rounds", 12));
    int nonzero_rows = 0;
    for (int round = 0; round < rounds; ++round) {
        int port = static_cast<int>(mix(random++) % dba::kPorts);
        int slot = static_cast<int>(mix(random++) % bench.board->state(port).config.n);
        size_t first = (*history)[port].size() - 1;
        QspiHost::TableResult context = co_await host.table_read(reg::kTableContext, dba::kSlots * port + slot);
        if (context.timed_out || context.error)
            log.error("context read of port %d slot %d %s", port, slot, context.timed_out ? "timed out" : "failed");
        context_reads.push_back({port, slot, context.data, first, (*history)[port].size()});

        // both halves of another port, from a third of its frame on
        port = static_cast<int>(mix(random++) % dba::kPorts);
        slot = static_cast<int>(mix(random++) % bench.board->state(port).config.n);
        Mac &mac = *bench.macs[port / 4];
        co_await inside_frame(bench, port, 0.3, 0.35);
        uint32_t open = mac.current_frame(port % 4);
        for (uint32_t window : {open - 1, open}) {
            uint32_t address = (reg::kTableReport << 16) | ((window & 1u) << 13) |
                               static_cast<uint32_t>(dba::kSlots * port + slot);
            co_await host.write_one(reg::kTableAddr, address);
            uint64_t before = row(mac.reports(port % 4, window)[slot]);
            co_await host.write_one(reg::kTableCmd, reg::kCmdRead);
            co_await bench.kernel.delay(kUs);
            uint64_t after = row(mac.reports(port % 4, window)[slot]);
            uint32_t status = 1;
            for (int poll = 0; poll < 20 && (status & 1); ++poll)
                status = co_await host.table_status();
            std::vector<uint32_t> data = co_await host.read(reg::kTableDataLo, 2);
            uint64_t value = (uint64_t{data[1]} << 32) | data[0];
            if ((status & 3) != 0 || (value != before && value != after))
                log.error("report row of port %d slot %d window %u: status 0x%08x data 0x%08" PRIx64
                          ", 0x%08" PRIx64 " or 0x%08" PRIx64 " expected", port, slot, window, status, value, before,
                          after);
            nonzero_rows += value != 0;
        }
    }
    co_await bench.frames(2);
    bench.board->on_checked = nullptr;

    for (const ContextRead &read : context_reads) {
        const std::vector<Contexts> &seen = (*history)[read.port];
        bool found = false;
        for (size_t k = read.first; k <= read.last && k < seen.size(); ++k)
            found |= seen[k][read.slot] == read.value;
        if (!found)
            log.error("context of port %d slot %d read 0x%016" PRIx64 ", written back by none of computations %zu "
                      "to %zu (0x%016" PRIx64 " before the read)", read.port, read.slot, read.value, read.first,
                      read.last, seen[read.first][read.slot]);
    }
    if (nonzero_rows == 0)
        log.error("every report row read 0, so no read met a report");
    log.note("%zu context reads and %d report rows, %d of them holding a report", context_reads.size(), 2 * rounds,
             nonzero_rows);
    co_await check_registers(bench, true);
}

}

void add_link_tests(std::map<std::string, TestBody> &registry) {
    registry["control_reset"] = control_reset;
    registry["control_reset_abandon"] = control_reset_abandon;
    registry["format_errors"] = format_errors;
    registry["lane_deskew"] = lane_deskew;
    registry["posted_queue_full"] = posted_queue_full;
    registry["rx_fifo_overflow"] = rx_fifo_overflow;
    registry["sequence_error"] = sequence_error;
    registry["short_word"] = short_word;
    registry["table_reads_in_traffic"] = table_reads_in_traffic;
    registry["training_drops_queued_words"] = training_drops_queued_words;
    registry["tx_fifo_full"] = tx_fifo_full;
}

}
