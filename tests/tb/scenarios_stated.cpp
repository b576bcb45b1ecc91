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

constexpr uint32_t kAlarmQueueFull = 1u << 7;
constexpr uint32_t kAlarmRejected = 1u << 8;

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

Task<uint32_t> generation_of(Bench &bench, int port) {
    co_return (co_await port_register(bench, port, reg::kPortStatus)) >> 16;
}

Task<std::array<uint32_t, dba::kPorts>> all_misses(Bench &bench) {
    std::array<uint32_t, dba::kPorts> misses{};
    for (int port = 0; port < dba::kPorts; ++port)
        misses[port] = co_await port_register(bench, port, reg::kDeadlineMisses);
    co_return misses;
}

// complete maps of one port by frame
using MapsByFrame = std::map<uint32_t, ReceivedMap>;

std::shared_ptr<MapsByFrame> collect_maps(Bench &bench, int port) {
    auto maps = std::make_shared<MapsByFrame>();
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    auto previous = mac.on_map;
    mac.on_map = [previous, maps, q](const ReceivedMap &map) {
        previous(map);
        if (map.local_port == q)
            (*maps)[map.header.frame] = map;
    };
    return maps;
}

// first map header of each frame of one port, with its arrival
std::shared_ptr<std::map<uint32_t, Time>> collect_headers(Bench &bench, int port) {
    auto headers = std::make_shared<std::map<uint32_t, Time>>();
    Mac &mac = *bench.macs[port / 4];
    const int q = port % 4;
    Kernel *kernel = &bench.kernel;
    auto previous = mac.on_header;
    mac.on_header = [previous, headers, q, kernel](int link, const dba::MapHeader &header) {
        if (previous)
            previous(link, header);
        if (header.port == q && !headers->count(header.frame))
            (*headers)[header.frame] = kernel->now();
    };
    return headers;
}

// DEADLINE_MISSES of a port, read a set time after one of its boundaries, when its map has
// reached the MAC; a read during which a map arrives is repeated a frame later
Task<uint32_t> quiet_misses(Bench &bench, int port, Time offset) {
    Mac &mac = *bench.macs[port / 4];
    for (int attempt = 0; attempt < 4; ++attempt) {
        co_await bench.kernel.until(mac.next_boundary_estimate(port % 4) + offset);
        uint64_t received = bench.board->maps_since_reset(port);
        uint32_t misses = co_await port_register(bench, port, reg::kDeadlineMisses);
        if (bench.board->maps_since_reset(port) == received)
            co_return misses;
    }
    Log::get().error("port %d: no quiet read of DEADLINE_MISSES in four frames", port);
    co_return 0;
}

// the MAC sends a marker of a local port with a frame number of the test's choice, ahead of its
// reports, while its own marker numbering goes on
void send_marker(Mac &mac, int local_port, uint32_t frame) {
    Mac::RawWord word;
    word.type = static_cast<uint8_t>(dba::WordType::marker);
    word.payload = dba::pack_marker(static_cast<uint8_t>(local_port), frame);
    mac.send_raw(word);
}

// Port 0 has a batch of 63 SLA entries, which rewrite its own words, committed about 2.5 us
// before its window N closes, and an empty batch committed right behind it. The first batch holds the port's
// dispatch for about 4.2 us, longer than the empty commit takes to arrive, so the empty batch
// reaches the head after the window has closed and while the port waits for it. It must hold the
// dispatch until it is written: the map of window N carries the generation after both batches,
// and STATUS and every later map name the same generation.
Task<void> empty_commit_behind_batch(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    const int entries = static_cast<int>(reg::kPostedQueue) - 1;
    co_await bench.start();
    auto maps = collect_maps(bench, port);
    auto headers = collect_headers(bench, port);
    co_await bench.frames(3);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after provisioning");
    const uint32_t start = co_await generation_of(bench, port);

    const dba::PortState &state = bench.board->state(port);
    const int slots = static_cast<int>(state.config.n);
    for (int entry = 0; entry < entries; ++entry) {
        PostedEntry same;
        same.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + entry % slots);
        same.data = dba::pack_sla(state.sla[entry % slots]);
        co_await host.post(same);
    }
    uint32_t posted = (co_await host.table_status() >> 8) & 0xFF;
    if (posted != static_cast<uint32_t>(entries))
        log.error("%u entries posted, %d expected before the commits", posted, entries);

    // both commits just ahead of the boundary
    co_await until_frame(bench, port, mac.current_frame(q) + 1);
    const uint32_t window = mac.current_frame(q);
    const Time close = mac.next_boundary_estimate(q);
    co_await bench.kernel.until(close - 4 * kUs);
    co_await host.commit(port);
    const Time first_commit = bench.kernel.now();
    co_await host.commit(port);
    const Time empty_commit = bench.kernel.now();

    // 90 MHz engine, six cycles an SLA entry
    const double apply_us = entries * 6 / 90.0;
    log.note("port %d: window %u closes %.3f us after the batch of %d entries was committed and %.3f us after the "
             "empty commit; the batch takes about %.2f us to apply", port, window, microseconds(close, first_commit),
             entries, microseconds(close, empty_commit), apply_us);
    if (microseconds(empty_commit, first_commit) > apply_us - 1.0 || close > first_commit + static_cast<Time>(
                                                                                (apply_us - 1.0) * kUs))
        log.error("port %d: the empty commit or the window close came too late for the batch ahead of them to be "
                  "still applying, so the scenario was not reached", port);

    co_await until_frame(bench, port, window + 4);
    co_await bench.frames(0.5);
    const uint32_t expected = (start + 2) & 0xFFFF;
    for (uint32_t frame = window + 2; frame <= window + 3; ++frame) {
        auto found = maps->find(frame);
        if (found == maps->end()) {
            log.error("port %d: no map of frame %u", port, frame);
            continue;
        }
        auto header = headers->find(frame);
        log.note("port %d: map of frame %u has generation %u, header %.3f us after window %u closed", port, frame,
                 found->second.header.generation,
                 header == headers->end() ? 0.0 : microseconds(header->second, close), window);
        if (found->second.header.generation != expected)
            log.error("port %d: map of frame %u has generation %u, %u expected, so the empty batch did not hold the "
                      "dispatch of window %u until it was written", port, frame, found->second.header.generation,
                      expected, frame - 2);
    }
    auto before = maps->find(window + 1);
    if (before != maps->end() && before->second.header.generation != start)
        log.error("port %d: map of frame %u, computed before the commits, has generation %u, %u expected", port,
                  window + 1, before->second.header.generation, start);
    uint32_t status = co_await generation_of(bench, port);
    if (status != expected)
        log.error("port %d: STATUS generation %u after a batch and an empty commit, %u expected", port, status,
                  expected);
    co_await check_registers(bench, true);
}

// Port 4 sweeps 512 slots in window W, about 19 us against 14 us frames, so window W + 1 has
// closed and waits when that computation ends. Three batches of the port are committed one right
// after the other during it: two SLA words rewritten with their own values and N_SLOTS back to 8.
// The first reaches the head and waits for the computation, and each of the others reaches the
// head as the one ahead of it is written, so the waiting window must be held until all three are
// written and its map carry the generation after them.
Task<void> batches_behind_own_batch(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 4;
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();
    auto maps = collect_maps(bench, port);
    co_await bench.frames(3);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after provisioning");
    for (int p = 4; p < 8; ++p)
        bench.board->allow_late(p, true);

    for (int round = 0; round < 3; ++round) {
        const uint32_t start = co_await generation_of(bench, port);
        const uint32_t window = mac.current_frame(q) + 1;
        co_await until_frame(bench, port, window);
        co_await bench.kernel.until(mac.last_boundary(q) + kUs);
        co_await post_register(host, port, reg::kSlotsInUse, dba::kSlots);
        co_await host.commit(port);
        // the long map holds link 1, so the maps of its other ports can come after their boundaries
        for (int p = port; p < port + 4; ++p)
            for (uint32_t frame = 2; frame <= 6; ++frame)
                bench.board->excuse_frame(p, mac.current_frame(p % 4) + frame);

        co_await until_frame(bench, port, window + 1);
        const Time long_close = mac.last_boundary(q);
        co_await bench.kernel.until(long_close + kUs);
        const dba::PortState &state = bench.board->state(port);
        for (int slot = 0; slot < 2; ++slot) {
            PostedEntry same;
            same.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + slot);
            same.data = dba::pack_sla(state.sla[slot]);
            co_await host.post(same);
            co_await host.commit(port);
        }
        co_await post_register(host, port, reg::kSlotsInUse, bench.setup.ports[port].config.n);
        co_await host.commit(port);
        const double committed = microseconds(bench.kernel.now(), long_close);
        co_await until_frame(bench, port, window + 6);

        auto waiting = maps->find(window + 3);
        const uint32_t expected = (start + 4) & 0xFFFF;
        log.note("round %d: three batches committed by %.3f us after window %u closed; map of frame %u has "
                 "generation %d", round, committed, window, window + 3,
                 waiting == maps->end() ? -1 : static_cast<int>(waiting->second.header.generation));
        if (committed > 17.0)
            log.error("round %d: the batches were committed %.3f us after window %u closed, too late for its "
                      "computation of about 19 us, so the scenario was not reached", round, committed, window);
        if (waiting == maps->end())
            log.error("round %d: port %d has no map of frame %u", round, port, window + 3);
        else if (waiting->second.header.generation != expected)
            log.error("round %d: port %d's map of frame %u has generation %u, %u expected, so window %u was "
                      "dispatched before the batches behind the first one were written", round, port, window + 3,
                      waiting->second.header.generation, expected, window + 1);
    }

    for (int p = 4; p < 8; ++p)
        bench.board->allow_late(p, false);
    std::array<uint32_t, dba::kPorts> misses = co_await all_misses(bench);
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, true, -1, expect);
}

// Ports 4 and 8 sweep all 512 slots, about 19 us of their 20 us frames, and their boundaries are
// half a frame apart. A batch of one of them waits at the head for its port's computation, and
// the other port is computing when it is written, so empty commits that alternate between the
// two drain one every half frame while the host commits one every 1.75 us. After 100 such
// commits, every commit that finds 64 committed batches still waiting must have discarded its
// batch: alarm bit 7 is set without bit 8, TABLE_STATUS shows no error, the generations of the
// two ports add up to fewer applied batches than commits, and no more than the 64 waiting and the
// one at the head are applied after the last commit. Once the queue has drained, commits are
// applied again without the alarm.
Task<void> committed_batch_limit(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const std::array<int, 2> ports = {4, 8};
    const int commits = 100;
    co_await bench.start();
    co_await bench.frames(2);
    for (int p = 4; p < dba::kPorts; ++p)
        bench.board->allow_late(p, true);
    for (int port : ports) {
        co_await post_register(host, port, reg::kSlotsInUse, dba::kSlots);
        co_await host.commit(port);
    }
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after N_SLOTS was raised");
    co_await bench.frames(3);
    co_await host.write_one(reg::kAlarm, 0x1FF);

    auto generations = [&bench, ports]() -> Task<std::array<uint32_t, 2>> {
        std::array<uint32_t, 2> values{};
        for (size_t k = 0; k < ports.size(); ++k)
            values[k] = co_await generation_of(bench, ports[k]);
        co_return values;
    };
    const std::array<uint32_t, 2> start = co_await generations();
    const Time first = bench.kernel.now();
    for (int commit = 0; commit < commits; ++commit)
        co_await host.commit(ports[commit % 2]);
    const Time last = bench.kernel.now();
    const std::array<uint32_t, 2> burst = co_await generations();
    const uint32_t alarm = co_await host.read_one(reg::kAlarm);
    const uint32_t status = co_await host.table_status();

    // one batch leaves the queue every half frame
    co_await bench.frames(45);
    const std::array<uint32_t, 2> drained = co_await generations();
    uint32_t during = 0, after = 0;
    for (size_t k = 0; k < ports.size(); ++k) {
        during += (burst[k] - start[k]) & 0xFFFF;
        after += (drained[k] - burst[k]) & 0xFFFF;
    }
    const uint32_t applied = during + after;
    log.note("%d empty commits in %.3f us: %u batches applied during them, %u after them, %u discarded, ALARM 0x%08x",
             commits, (last - first) / 1e6, during, after, commits - applied, alarm);
    if (!(alarm & kAlarmQueueFull) || (alarm & kAlarmRejected))
        log.error("ALARM 0x%08x after %d empty commits with at most 64 batches waiting, bit 7 set and bit 8 clear "
                  "expected", alarm, commits);
    if (status & 3)
        log.error("TABLE_STATUS 0x%08x after the commits, busy and error clear expected", status);
    if (applied >= static_cast<uint32_t>(commits))
        log.error("%u of %d empty commits were applied, so no commit found 64 committed batches waiting", applied,
                  commits);
    if (after > 65 || after < 62)
        log.error("%u batches were applied after the last commit, 64 waiting and the one at the head expected, less "
                  "those applied while the generations were read", after);

    // The scoreboard counts every commit as a batch and follows the generations, so each port
    // gets as many empty commits again as it lost, unseen by the scoreboard, before its N_SLOTS
    // goes back to 8. These fill no queue and must all be applied without the alarm.
    co_await host.write_one(reg::kAlarm, 0x1FF);
    std::array<uint32_t, 2> lost{};
    for (size_t k = 0; k < ports.size(); ++k) {
        const int applied_here = static_cast<int>((drained[k] - start[k]) & 0xFFFF);
        lost[k] = static_cast<uint32_t>(std::max(0, commits / 2 - applied_here));
    }
    for (uint32_t commit = 0; commit < std::max(lost[0], lost[1]); ++commit)
        for (size_t k = 0; k < ports.size(); ++k)
            if (commit < lost[k])
                co_await host.write_one(reg::kTableCmd, reg::kCmdCommit | (static_cast<uint32_t>(ports[k]) << 4));
    co_await bench.frames(static_cast<double>(lost[0] + lost[1]) / 2 + 4);
    const std::array<uint32_t, 2> again = co_await generations();
    const uint32_t quiet_alarm = co_await host.read_one(reg::kAlarm);
    for (size_t k = 0; k < ports.size(); ++k)
        if (again[k] != ((start[k] + commits / 2) & 0xFFFF))
            log.error("port %d: generation %u after %u more empty commits into a drained queue, %u expected", ports[k],
                      again[k], lost[k], (start[k] + commits / 2) & 0xFFFF);
    if (quiet_alarm & (kAlarmQueueFull | kAlarmRejected))
        log.error("ALARM 0x%08x after empty commits into a drained queue, bits 7 and 8 clear expected", quiet_alarm);

    for (int port : ports) {
        co_await post_register(host, port, reg::kSlotsInUse, bench.setup.ports[port].config.n);
        co_await host.commit(port);
    }
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after N_SLOTS went back");
    co_await bench.frames(3);
    for (int p = 4; p < dba::kPorts; ++p)
        bench.board->allow_late(p, false);
    std::array<uint32_t, dba::kPorts> misses = co_await all_misses(bench);
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, true, -1, expect);
}

// Slot 3 of port 1 begins an ONU of slots 3 to 5, and slot 1 of port 2 lies inside the ONU of
// slots 0 to 2. Both ID words are stored with two check bits flipped (+dba_table_flips), so every
// lane read finds them uncorrectable. The lanes take both slots as invalid but keep their
// first-slot flags as stored: on port 1 the grants of slots 4 and 5 open an ONU of their own with
// its burst overhead, and on port 2 slot 2 stays in the ONU of slot 0. This is checked in
// dynamic and in static computations, and ECC_UNCORRECT counts each lane read of the two words.
Task<void> uncorrectable_first_flag(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    struct Bad {
        int port;
        int slot;
        bool first;
    };
    const std::array<Bad, 2> bad = {{{1, 3, true}, {2, 1, false}}};
    for (const Bad &word : bad) {
        const SlotSetup &slot = bench.setup.ports[word.port].slots[word.slot];
        if (slot.id.first != word.first || !slot.id.valid || bench.setup.ports[word.port].config.n < 6)
            log.error("port %d slot %d: the case must provision it valid with first = %d below n", word.port,
                      word.slot, word.first);
    }
    const uint32_t first_frame = bench.setup.links[0].first_frame;
    for (uint32_t k = 0; k < 4096; ++k)
        for (const Bad &word : bad)
            bench.board->unreadable(word.port, first_frame + k, word.slot);

    // maps of the two ports by mode, and the ONU checks of each map
    struct Seen {
        std::array<uint64_t, 2> dynamic{}, static_host{};
        uint64_t own_onu = 0, shared_onu = 0;
    };
    auto seen = std::make_shared<Seen>();
    const uint32_t overhead = bench.setup.ports[1].config.overhead;
    bench.board->on_checked = [seen, overhead](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (port != 1 && port != 2)
            return;
        Log &log = Log::get();
        dba::MapHeader header = dba::unpack_map_header(payloads.front());
        auto &count = header.mode == 0 ? seen->dynamic : seen->static_host;
        ++count[port - 1];
        std::vector<dba::Grant> grants;
        for (size_t k = 1; k + 1 < payloads.size(); ++k)
            grants.push_back(dba::unpack_grant(payloads[k]));
        for (size_t k = 0; k < grants.size(); ++k) {
            const dba::Grant &grant = grants[k];
            if ((port == 1 && grant.slot == 3) || (port == 2 && grant.slot == 1))
                log.error("port %d frame %u: slot %u, whose ID word is uncorrectable, was granted %u words", port,
                          frame, grant.slot, grant.size);
            // the record carries no ONU, so the burst overhead in front of it tells where an ONU begins
            if (k == 0)
                continue;
            const dba::Grant &previous = grants[k - 1];
            const uint32_t end = previous.start + previous.size;
            if (port == 1 && (grant.slot == 4 || grant.slot == 5) && (previous.slot < 3 || previous.slot > 5)) {
                ++seen->own_onu;
                if (grant.start != end + overhead)
                    log.error("port 1 frame %u: slot %u starts at %u after slot %u ending at %u, so it does not open "
                              "an ONU with the burst overhead of %u words, and the stored first-slot flag of slot 3 "
                              "was not used", frame, grant.slot, grant.start, previous.slot, end, overhead);
            }
            if (port == 2 && grant.slot == 2 && previous.slot == 0) {
                ++seen->shared_onu;
                if (grant.start != end)
                    log.error("port 2 frame %u: slot 2 starts at %u after slot 0 ending at %u, so it opens an ONU, "
                              "and the stored first-slot flag of slot 1 was not used", frame, grant.start, end);
            }
        }
    };

    co_await bench.start();
    co_await bench.frames(2);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after provisioning");

    // ECC_UNCORRECT against the computations of ports 1 and 2, read in the quiet part of their frame
    Mac &mac = *bench.macs[0];
    auto quiet_reading = [&bench, &mac, seen]() -> Task<std::pair<std::array<uint32_t, 2>, uint64_t>> {
        co_await bench.kernel.until(mac.next_boundary_estimate(1) + static_cast<Time>(0.45 * bench.frame()));
        uint64_t reads = 2 * (seen->dynamic[0] + seen->dynamic[1]) + seen->static_host[0] + seen->static_host[1];
        std::vector<uint32_t> counts = co_await bench.host->read(reg::kEccCorrected, 2);
        co_return std::make_pair(std::array<uint32_t, 2>{counts[0], counts[1]}, reads);
    };
    for (int phase = 0; phase < 2; ++phase) {
        const bool static_mode = phase == 1;
        if (static_mode) {
            for (int port : {1, 2}) {
                co_await post_register(host, port, reg::kModeControl, bench.mode_control(port) | 1);
                co_await host.commit(port);
            }
            if (!co_await host.wait_posted_empty(10 * bench.frame()))
                log.error("posted queue did not drain after the static mode writes");
            co_await bench.frames(2);
        }
        auto before = co_await quiet_reading();
        Seen counted = *seen;
        co_await bench.frames(6);
        auto after = co_await quiet_reading();
        uint64_t maps = 0;
        for (int k = 0; k < 2; ++k)
            maps += static_mode ? seen->static_host[k] - counted.static_host[k] : seen->dynamic[k] - counted.dynamic[k];
        uint64_t reads = after.second - before.second;
        uint32_t uncorrectable = after.first[1] - before.first[1];
        log.note("%s maps of ports 1 and 2: %" PRIu64 ", ECC_UNCORRECT +%u, ECC_CORRECTED +%u", static_mode ?
                 "static" : "dynamic", maps, uncorrectable, after.first[0] - before.first[0]);
        if (maps < 8)
            log.error("%" PRIu64 " %s maps of ports 1 and 2 in six frames", maps, static_mode ? "static" : "dynamic");
        if (uncorrectable != reads || after.first[0] != before.first[0])
            log.error("ECC_UNCORRECT moved by %u and ECC_CORRECTED by %u over %" PRIu64 " %s maps, %" PRIu64 " and 0 "
                      "expected for the lane reads of the two words", uncorrectable, after.first[0] - before.first[0],
                      maps, static_mode ? "static" : "dynamic", reads);
    }
    log.note("maps with slot 4 or 5 of port 1 after another ONU: %" PRIu64 ", with slot 2 of port 2 right after "
             "slot 0: %" PRIu64, seen->own_onu, seen->shared_onu);
    if (seen->own_onu < 4 || seen->shared_onu < 4)
        log.error("the ONU checks ran on %" PRIu64 " maps of port 1 and %" PRIu64 " of port 2, at least 4 each "
                  "expected", seen->own_onu, seen->shared_onu);

    // the words are read no more, so that the counters settle for the register check
    for (int port : {1, 2}) {
        co_await post_register(host, port, reg::kModeControl, bench.mode_control(port));
        co_await post_register(host, port, reg::kSlotsInUse, 1);
        co_await host.commit(port);
    }
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after N_SLOTS was lowered");
    co_await bench.frames(3);
    std::vector<uint32_t> settled = co_await host.read(reg::kEccCorrected, 2);
    bench.board->on_checked = nullptr;
    RegisterExpect expect;
    expect.ecc_uncorrectable = settled[1];
    co_await check_registers(bench, false, -1, expect);
}

// Port 0 on the case of window_drop_counted. First, with no window waiting, the MAC sends a
// marker of port 0 numbered far behind its open window K. That resynchronizes: K is dropped
// without a computation and without a count, and the MAC's own marker K + 1 then resynchronizes
// again onto K + 1. Second, the four long computations hold every lane while port 0's window W
// waits, and a far marker of W's half drops W, which counts once, and the open window W + 1,
// which does not. DEADLINE_MISSES must move by exactly that, every other map of the port must
// arrive, and the maps of the dropped windows must not.
Task<void> resync_deadline_misses(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    const int q = port % 4;
    const std::array<int, 4> busy = {4, 5, 8, 9};
    Mac &own = *bench.macs[port / 4];
    Mac &first_busy = *bench.macs[busy[0] / 4];
    co_await bench.start();
    auto maps = collect_maps(bench, port);
    co_await bench.frames(4);
    const Time quiet = 6 * kUs;

    // open window only
    uint32_t misses_before = co_await quiet_misses(bench, port, quiet);
    const uint32_t open = own.current_frame(q);
    bench.board->drop_window(port, open + 2);
    bench.board->excuse_frame(port, open + 2);
    co_await bench.kernel.until(own.last_boundary(q) + static_cast<Time>(0.7 * bench.frame()));
    if (own.current_frame(q) != open)
        log.error("port %d: window %u closed before its far marker was sent", port, open);
    send_marker(own, q, open - 18);
    co_await until_frame(bench, port, open + 4);
    uint32_t misses_after = co_await quiet_misses(bench, port, quiet);
    log.note("port %d: far marker %u in open window %u, DEADLINE_MISSES +%u", port, open - 18, open,
             misses_after - misses_before);
    if (maps->count(open + 2))
        log.error("port %d: map of frame %u reached the MAC, so open window %u was not dropped by the far marker",
                  port, open + 2, open);
    for (uint32_t frame : {open + 1, open + 3, open + 4})
        if (!maps->count(frame))
            log.error("port %d: no map of frame %u around the open window dropped by a resynchronizing marker", port,
                      frame);
    if (misses_after != misses_before)
        log.error("port %d: DEADLINE_MISSES moved by %u, 0 expected for an open window dropped by a "
                  "resynchronizing marker", port, misses_after - misses_before);

    // a closed window waiting for a lane
    co_await bench.frames(2);
    misses_before = co_await quiet_misses(bench, port, quiet);
    co_await until_frame(bench, busy[0], first_busy.current_frame(busy[0] % 4) + 1);
    co_await bench.kernel.until(first_busy.last_boundary(busy[0] % 4) + kUs / 2);
    for (int p : busy) {
        uint32_t k = bench.macs[p / 4]->current_frame(p % 4);
        co_await post_register(host, p, reg::kSlotsInUse, dba::kSlots);
        co_await host.commit(p);
        bench.board->excuse_frame(p, k + 2);
    }
    const Time long_close = first_busy.next_boundary_estimate(busy[0] % 4);
    const uint32_t waiting = own.current_frame(q);
    for (uint32_t frame : {waiting + 2, waiting + 3}) {
        bench.board->drop_window(port, frame);
        bench.board->excuse_frame(port, frame);
    }
    for (int p = 1; p < dba::kPorts; ++p)
        bench.board->allow_late(p, true);

    // Back to 8 slots, committed while the long windows are computed. The far marker goes out
    // halfway through these commits, which take about 13 us of the 14 us frame, so that it
    // follows port 0's close by a few microseconds while its window still waits.
    co_await bench.kernel.until(long_close + kUs / 2);
    Time closed = 0, sent = 0;
    for (size_t k = 0; k < busy.size(); ++k) {
        if (k == busy.size() / 2) {
            co_await until_frame(bench, port, waiting + 1);
            closed = own.last_boundary(q);
            send_marker(own, q, waiting - 16);
            sent = bench.kernel.now();
        }
        const int p = busy[k];
        co_await post_register(host, p, reg::kSlotsInUse, bench.setup.ports[p].config.n);
        co_await host.commit(p);
    }
    co_await until_frame(bench, port, waiting + 5);
    for (int p = 1; p < dba::kPorts; ++p)
        bench.board->allow_late(p, false);
    misses_after = co_await quiet_misses(bench, port, quiet);

    log.note("port %d: window %u closed %.3f us after the long windows, far marker %u sent %.3f us after its close, "
             "DEADLINE_MISSES +%u", port, waiting, microseconds(closed, long_close), waiting - 16,
             microseconds(sent, closed), misses_after - misses_before);
    if (closed < long_close || closed > long_close + 4 * kUs)
        log.error("port %d: window %u closed %.3f us after the long windows, so it did not wait for a lane", port,
                  waiting, microseconds(closed, long_close));
    for (uint32_t frame : {waiting + 2, waiting + 3})
        if (maps->count(frame))
            log.error("port %d: map of frame %u reached the MAC, so window %u was not dropped by the far marker",
                      port, frame, frame - 2);
    for (uint32_t frame : {waiting + 1, waiting + 4, waiting + 5})
        if (!maps->count(frame))
            log.error("port %d: no map of frame %u around the windows dropped by a resynchronizing marker", port,
                      frame);
    if (misses_after - misses_before != 1)
        log.error("port %d: DEADLINE_MISSES moved by %u, 1 expected for waiting window %u dropped by a "
                  "resynchronizing marker of its half and none for the open window %u", port,
                  misses_after - misses_before, waiting, waiting + 1);

    // the long windows' own maps were late; every count stands from here on
    std::array<uint32_t, dba::kPorts> misses = co_await all_misses(bench);
    co_await bench.frames(3);
    RegisterExpect expect;
    expect.misses = &misses;
    co_await check_registers(bench, false, -1, expect);
}

}

void add_stated_tests(std::map<std::string, TestBody> &registry) {
    registry["committed_batch_limit"] = committed_batch_limit;
    registry["empty_commit_behind_batch"] = empty_commit_behind_batch;
    registry["batches_behind_own_batch"] = batches_behind_own_batch;
    registry["uncorrectable_first_flag"] = uncorrectable_first_flag;
    registry["resync_deadline_misses"] = resync_deadline_misses;
}

}
