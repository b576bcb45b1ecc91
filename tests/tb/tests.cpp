#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <cinttypes>
#include <set>
#include <sstream>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

}

// steady-state register checks after a run
// a link whose transmitter trained may have abandoned one map per port as the training began
Task<void> check_registers(Bench &bench, bool expect_no_rejects, int training_link,
                           const std::array<uint32_t, dba::kPorts> *misses, uint32_t ecc_corrected) {
    RegisterExpect expect;
    expect.misses = misses;
    expect.ecc_corrected = ecc_corrected;
    co_await check_registers(bench, expect_no_rejects, training_link, expect);
}

Task<void> check_registers(Bench &bench, bool expect_no_rejects, int training_link, const RegisterExpect &expect) {
    Log &log = Log::get();
    const std::array<uint32_t, dba::kPorts> *misses = expect.misses;
    QspiHost &host = *bench.host;

    uint32_t id = co_await host.read_one(reg::kId);
    if (id != reg::kIdValue)
        log.error("ID register reads 0x%08x, expected 0x%08x", id, reg::kIdValue);

    uint32_t link_status = co_await host.read_one(reg::kLinkStatus);
    if ((link_status & 0x77) != 0x77)
        log.error("LINK_STATUS reads 0x%08x with every link up", link_status);

    // only a test that plants bad bits in the banks expects counts here
    constexpr uint16_t kEccCorrected = 0x0011;
    std::vector<uint32_t> ecc = co_await host.read(kEccCorrected, 2);
    if (ecc[0] != expect.ecc_corrected || ecc[1] != expect.ecc_uncorrectable)
        log.error("ECC_CORRECTED %u and ECC_UNCORRECT %u at the end of the run, %u and %u expected", ecc[0], ecc[1],
                  expect.ecc_corrected, expect.ecc_uncorrectable);

    for (int port = 0; port < dba::kPorts; ++port) {
        std::vector<uint32_t> values = co_await host.read(reg::port_base(port), 13);
        const dba::PortConfig &config = bench.board->state(port).config;
        if (values[reg::kSlotsInUse] != config.n || values[reg::kCapacity] != config.capacity ||
            values[reg::kBurstOverhead] != config.overhead)
            log.error("port %d N_SLOTS %u CAPACITY %u BURST_OVERHEAD %u, in effect %u %u %u", port,
                      values[reg::kSlotsInUse], values[reg::kCapacity], values[reg::kBurstOverhead], config.n,
                      config.capacity, config.overhead);
        uint32_t status = values[reg::kPortStatus];
        uint64_t seen = bench.board->maps_since_reset(port);
        if ((status & 3) != static_cast<uint32_t>(bench.board->last_mode(port)))
            log.error("port %d STATUS mode %u, last map header mode %d", port, status & 3, bench.board->last_mode(port));
        if (values[reg::kMapsSent] + 2 < seen || values[reg::kMapsSent] > seen + 2)
            log.error("port %d MAPS_SENT %u, the MAC received %" PRIu64 " maps", port, values[reg::kMapsSent], seen);
        if (misses && values[reg::kDeadlineMisses] != (*misses)[port])
            log.error("port %d DEADLINE_MISSES %u, expected %u", port, values[reg::kDeadlineMisses], (*misses)[port]);
        else if (!misses && values[reg::kDeadlineMisses] > (port / 4 == training_link ? 1u : 0u))
            log.error("port %d DEADLINE_MISSES %u", port, values[reg::kDeadlineMisses]);
        if (expect_no_rejects && values[reg::kReportsRejected] != 0)
            log.error("port %d REPORTS_REJECTED %u with no report out of its window", port,
                      values[reg::kReportsRejected]);
        if (((expect.reporting_ports >> port) & 1) && values[reg::kReportsAccepted] == 0)
            log.error("port %d REPORTS_ACCEPTED is 0", port);
    }
}

namespace {

// a steady run with the register checks at the end
Task<void> steady(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, true);
}

Task<void> link_training(Bench &bench) {
    bench.set_reset_pin(true);
    co_await bench.kernel.delay(2 * kUs);
    bench.set_reset_pin(false);
    co_await bench.links_up(100 * kUs);
    co_await bench.frames(2);
}

// a cut write, an unknown command and the alarm mask
Task<void> check_host_port(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await host.write_one(reg::kAlarmMask, 0x155);
    co_await host.write(reg::kAlarmMask, {0x0AA}, 2 + 4 + 7);
    co_await host.write(reg::kAlarmMask, {0x0AA}, -1, 0x99);
    uint32_t mask = co_await host.read_one(reg::kAlarmMask);
    if (mask != 0x155)
        log.error("ALARM_MASK reads 0x%08x after a cut write and an unknown command, 0x155 expected", mask);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    co_await bench.kernel.delay(kUs);
    bool irq = bench.top.irq_n == 0;
    if (irq != ((alarm & mask) != 0))
        log.error("irq_n is %s with ALARM 0x%08x and ALARM_MASK 0x%08x", irq ? "low" : "high", alarm, mask);
    co_await host.write_one(reg::kAlarmMask, 0);
}

Task<void> smoke(Bench &bench) {
    co_await steady(bench);
    co_await check_host_port(bench);
}

// reports in the last few percent of the window on link 0, right after the marker on link 1
Task<void> skewed_reports(Bench &bench) {
    bench.macs[0]->set_report_timing(1, bench.options.number("late_fraction", 0.012));
    bench.macs[1]->set_report_timing(2, 0.05);
    co_await bench.start();
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, true);
    if (bench.macs[0]->counters.reports_dropped == 0)
        Log::get().note("no report of link 0 missed its window; the late fraction may be too wide");
}

Task<void> drifting_clocks(Bench &bench) { co_await steady(bench); }

Task<void> status_cadence(Bench &bench) {
    for (auto &mac : bench.macs)
        mac->set_status_interval(256);
    co_await steady(bench);
}

// posted SLA and register batches while maps flow, a rejected batch, and a loss in between
Task<void> sla_write_generation(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.start();
    co_await bench.frames(2);

    uint64_t random = bench.setup.seed * 977 + 5;
    int rounds = static_cast<int>(bench.options.number("rounds", 12));
    int static_port = -1;
    for (int round = 0; round < rounds; ++round) {
        int port = static_cast<int>(mix(random++) % dba::kPorts);
        // the port made static by the host sits on a link that stays up, because the
        // header mode of a host-static port during a loss is not specified
        if (round == 4) {
            port %= 8;
            static_port = port;
        }
        if (round == 10 && static_port >= 0)
            port = static_port;
        const dba::PortState &state = bench.board->state(port);
        int slots = std::max<int>(1, state.config.n);

        // a few SLA words
        for (int k = 0; k < 3; ++k) {
            int s = static_cast<int>(mix(random++) % static_cast<uint64_t>(slots));
            dba::SlaWord sla = state.sla[s];
            sla.f = static_cast<uint32_t>(mix(random++) % 40);
            sla.a = static_cast<uint32_t>(mix(random++) % 200);
            sla.m = sla.f + sla.a + static_cast<uint32_t>(mix(random++) % 1600);
            sla.w = static_cast<uint8_t>(mix(random++) % 8);
            sla.na = sla.w != 0;
            PostedEntry entry;
            entry.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * port + s);
            entry.data = dba::pack_sla(sla);
            co_await host.post(entry);
        }

        // and sometimes the port's registers, the static bit or the slot count
        if (round % 3 == 1 || round == 10) {
            dba::PortConfig config = state.config;
            uint32_t capacity = config.capacity - 200 + static_cast<uint32_t>(mix(random++) % 400);
            uint32_t overhead = static_cast<uint32_t>(mix(random++) % 6);
            uint32_t slots_in_use = round % 2 ? config.n : std::max<uint32_t>(2, config.n - 1);
            uint32_t mode = (round >= 4 && round < 10 && port == static_port ? 1u : 0u) |
                            (uint32_t{config.poll_interval} << 8) |
                            (uint32_t{config.poll_words} << 16);
            co_await host.post_port_registers(port, slots_in_use, capacity, overhead, bench.setup.ports[port].lead_cycles,
                                              mode);
        }
        co_await host.commit(port);

        // one batch mixes two ports and must be rejected
        if (round == 5) {
            PostedEntry own, other;
            own.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * 3);
            own.data = dba::pack_sla(bench.board->state(3).sla[0]);
            other.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * 4 + 1);
            dba::SlaWord changed = bench.board->state(4).sla[1];
            changed.f += 40;
            other.data = dba::pack_sla(changed);
            co_await host.post(own);
            co_await host.post(other);
            co_await host.commit(3);
            uint32_t alarm = co_await host.read_one(reg::kAlarm);
            if (!((alarm >> 8) & 1))
                log.error("ALARM 0x%08x after a batch with an entry of another port, bit 8 expected", alarm);
            co_await host.write_one(reg::kAlarm, 1u << 8);
        }

        // link 2 goes down for three frames in the middle
        if (round == 6) {
            bench.board->loss_begin(2);
            bench.macs[2]->stop_clock(true);
        }
        if (round == 9)
            bench.macs[2]->stop_clock(false);

        co_await bench.kernel.delay(static_cast<Time>((0.3 + 0.7 * (mix(random++) % 1000) / 1000.0) * bench.frame()));
    }

    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain");
    co_await bench.frames(5);

    // tables read back as the batches left them
    for (int port = 0; port < dba::kPorts; port += 5) {
        const dba::PortState &state = bench.board->state(port);
        for (int s = 0; s < std::min<int>(3, state.config.n); ++s) {
            uint32_t context = static_cast<uint32_t>(dba::kSlots * port + s);
            QspiHost::TableResult sla = co_await host.table_read(reg::kTableSla, context);
            uint64_t expected = dba::pack_sla(state.sla[s]);
            if (sla.timed_out || sla.error || sla.data != expected)
                log.error("port %d slot %d SLA read %s%s 0x%016" PRIx64 ", expected 0x%016" PRIx64, port, s,
                          sla.timed_out ? "timed out " : "", sla.error ? "error " : "", sla.data, expected);
            QspiHost::TableResult id = co_await host.table_read(reg::kTableId, context);
            uint64_t expected_id = dba::pack_id(state.id[s]);
            if (id.timed_out || id.error || id.data != expected_id)
                log.error("port %d slot %d ID read 0x%016" PRIx64 ", expected 0x%016" PRIx64, port, s, id.data,
                          expected_id);
        }
    }

    // a write to a context row is refused
    co_await host.write(reg::kTableAddr, {(reg::kTableContext << 16) | 5u, 1, 0, reg::kCmdPost});
    uint32_t status = co_await host.table_status();
    if (!((status >> 1) & 1))
        log.error("TABLE_STATUS 0x%08x after a write to a context row, error expected", status);
}

// link 1 forwarded clock stops in mid-frame for four frames
Task<void> link_loss_mid_frame(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(3);
    if (!bench.options.flag("no_loss")) {
        co_await bench.kernel.until(bench.mid_frame(4, 0.4));
        bench.board->loss_begin(1);
        bench.macs[1]->stop_clock(true);
        co_await bench.frames(bench.options.number("loss_frames", 4));
        bench.macs[1]->stop_clock(false);
    } else {
        co_await bench.frames(bench.options.number("loss_frames", 4));
    }
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, true);
    if (!bench.options.flag("no_loss") && bench.macs[1]->counters.static_frames == 0)
        Log::get().error("the MAC of link 1 never applied a static map during the loss");
}

// link 0 loses lock on CRC errors while its forwarded clock runs; maps keep reaching the MAC
Task<void> link_loss_one_direction(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(3);
    co_await bench.kernel.until(bench.mid_frame(0, 0.6));
    bench.board->loss_begin(0);
    bench.macs[0]->set_garbage(true);
    uint64_t before = bench.macs[0]->counters.maps_received;
    co_await bench.frames(3);
    if (bench.macs[0]->counters.maps_received < before + 8)
        Log::get().error("link 0: %" PRIu64 " maps reached the MAC in three frames of loss",
                         bench.macs[0]->counters.maps_received - before);
    bench.macs[0]->set_garbage(false);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// a long loss with a drifting MAC clock; the standing static map covers every frame
Task<void> long_loss_relock(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(2);
    co_await bench.kernel.until(bench.mid_frame(8, 0.7));
    bench.board->loss_begin(2);
    bench.macs[2]->stop_clock(true);
    co_await bench.frames(bench.options.number("loss_frames", 15));
    bench.macs[2]->stop_clock(false);
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// single markers lost to CRC errors, one port at a time, and two in a row on port 5
Task<void> lost_marker(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(2);
    const int ports[] = {0, 5, 10, 7, 3, 5, 5, 9};
    for (int k = 0; k < 8; ++k) {
        int port = ports[k];
        Mac &mac = *bench.macs[port / 4];
        uint32_t frame = mac.current_frame(port % 4) + 2 + static_cast<uint32_t>(k);
        mac.corrupt_marker(port % 4, frame);
    }
    co_await bench.frames(bench.setup.frames + 10);
    co_await check_registers(bench, false);
    uint64_t lost = 0;
    for (auto &mac : bench.macs)
        lost += mac->counters.markers_lost;
    if (lost != 8)
        Log::get().error("%" PRIu64 " markers were lost, 8 planned", lost);
}

// two markers of one boundary lost, so the flywheel opens both windows and their clears run in
// turn, and the second port's reports sent while its clear still waits
Task<void> flywheel_clear(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.start();
    co_await bench.frames(2);

    Mac &mac = *bench.macs[0];
    const int first = 0, second = 1;
    uint32_t frame = mac.current_frame(second) + 2;
    mac.corrupt_marker(first, frame);
    mac.corrupt_marker(second, frame);
    std::vector<Time> offsets;
    for (int k = 0; k < 8; ++k)
        offsets.push_back(1500 * kNs + static_cast<Time>(k) * 250 * kNs);
    mac.set_report_offsets(second, frame, offsets);

    auto checked = std::make_shared<bool>(false);
    bench.board->on_checked = [checked, second, frame](int port, uint32_t map_frame, const std::vector<uint64_t> &) {
        if (port == second && map_frame == frame + 2)
            *checked = true;
    };

    // reports rejected over the window, counted from the middle of the window before
    const uint16_t rejected_address = reg::port_base(second) + reg::kReportsRejected;
    while (mac.current_frame(second) != frame - 1)
        co_await bench.kernel.delay(kUs / 10);
    co_await bench.kernel.until(bench.mid_frame(second, 0.5));
    uint32_t before = co_await host.read_one(rejected_address);
    while (mac.current_frame(second) != frame)
        co_await bench.kernel.delay(kUs / 10);
    co_await bench.kernel.delay(12 * kUs);
    uint32_t after = co_await host.read_one(rejected_address);

    // reports that came before the flywheel opened the window were rejected, in order
    std::vector<uint16_t> sent = mac.reports_sent_order(second, frame);
    uint32_t rejected = after - before;
    if (sent.size() != offsets.size()) {
        log.error("port %d sent %zu reports in window %u, %zu planned", second, sent.size(), frame, offsets.size());
    } else if (rejected >= sent.size()) {
        log.error("port %d: all %zu reports of window %u were rejected, so none met a waiting clear", second,
                  sent.size(), frame);
    } else {
        log.note("port %d: %u of %zu reports of window %u came before the window opened", second, rejected,
                 sent.size(), frame);
        mac.forget_first_reports(second, frame, rejected);
    }

    co_await bench.frames(4);
    if (!*checked)
        log.error("port %d: no map of frame %u was checked", second, frame + 2);
    bench.board->on_checked = nullptr;
    co_await check_registers(bench, false);
}

// the MAC receiver fails for three frames, so the design trains while its engine goes on
Task<void> transmitter_training(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int link = 1;
    Mac &mac = *bench.macs[link];
    co_await bench.start();
    co_await bench.frames(2);

    bench.board->on_checked = [&mac, link](int port, uint32_t frame, const std::vector<uint64_t> &) {
        if (port / 4 == link && frames_after(frame, mac.current_frame(port % 4)) <= 0)
            Log::get().error("port %d: map of frame %u reached the MAC in frame %u", port, frame,
                             mac.current_frame(port % 4));
    };
    auto counts = [&host, link]() -> Task<std::vector<uint32_t>> {
        std::vector<uint32_t> values;
        for (int q = 0; q < 4; ++q) {
            std::vector<uint32_t> pair = co_await host.read(reg::port_base(4 * link + q) + reg::kMapsSent, 2);
            values.insert(values.end(), pair.begin(), pair.end());
        }
        co_return values;
    };

    Time length = std::max<Time>(3 * bench.frame(), 60 * kUs);
    bench.board->disturb(link, length + 3 * bench.frame());
    mac.set_receive_errors(true);
    co_await bench.kernel.delay(10 * kUs);
    std::vector<uint32_t> first = co_await counts();
    co_await bench.kernel.delay(length - 30 * kUs);
    std::vector<uint32_t> second = co_await counts();
    for (int q = 0; q < 4; ++q)
        if (first[2 * q] != second[2 * q] || first[2 * q + 1] != second[2 * q + 1])
            log.error("port %d: MAPS_SENT %u to %u and DEADLINE_MISSES %u to %u while the transmitter trained",
                      4 * link + q, first[2 * q], second[2 * q], first[2 * q + 1], second[2 * q + 1]);
    uint64_t training_before = mac.counters.training_received;
    mac.set_receive_errors(false);

    std::array<uint64_t, 4> maps{};
    for (int q = 0; q < 4; ++q)
        maps[q] = bench.board->maps_checked(4 * link + q);
    co_await bench.frames(4);
    if (mac.counters.training_received == training_before)
        log.error("link %d: the MAC received no training word after its receiver relocked", link);
    for (int q = 0; q < 4; ++q)
        if (bench.board->maps_checked(4 * link + q) < maps[q] + 2)
            log.error("port %d: maps did not resume after the training", 4 * link + q);
    bench.board->on_checked = nullptr;
    co_await check_registers(bench, false, link);
}

// reports with CRC errors, below the loss threshold
Task<void> report_crc_errors(Bench &bench) {
    for (auto &mac : bench.macs)
        mac->set_report_errors(bench.options.number("error_rate", 0.05));
    co_await bench.start();
    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, true);
    uint64_t corrupted = 0;
    for (auto &mac : bench.macs)
        corrupted += mac->counters.reports_corrupted;
    if (corrupted == 0)
        Log::get().error("no report was corrupted");
}

// an Alloc-ID with F = 0 is polled, reports 0 while idle, and reports demand when traffic starts
Task<void> poll_after_silence(Bench &bench) {
    struct Seen {
        int polls = 0;
        int grants_after = 0;
        uint32_t first_poll = 0;
    };
    auto seen = std::make_shared<std::array<Seen, dba::kPorts>>();
    int slot = static_cast<int>(bench.options.number("slot", 3));
    bench.board->on_checked = [seen, slot](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            if (grant.slot != slot)
                continue;
            Seen &own = (*seen)[port];
            if (grant.poll) {
                if (own.polls++ == 0)
                    own.first_poll = frame;
            } else if (own.polls > 0 && grant.size > 1) {
                ++own.grants_after;
            }
        }
    };
    co_await bench.start();
    co_await bench.frames(bench.setup.frames);
    for (int port = 0; port < dba::kPorts; ++port) {
        const Seen &own = (*seen)[port];
        if (own.polls < 2)
            Log::get().error("port %d slot %d: %d polling grants", port, slot, own.polls);
        if (own.grants_after == 0)
            Log::get().error("port %d slot %d: no grant for reported demand after polling", port, slot);
    }
}

// an Alloc-ID reports a large demand, then goes silent for more than the window tag period
Task<void> silent_alloc_id(Bench &bench) {
    int slot = static_cast<int>(bench.options.number("slot", 2));
    int silent_from = static_cast<int>(bench.setup.ports[0].slots[slot].traffic.silent_from);
    auto largest = std::make_shared<std::array<uint32_t, dba::kPorts>>();
    auto frames = std::make_shared<std::array<int, dba::kPorts>>();
    co_await bench.start();

    // maps from four frames after the slot went silent, when its last report has been used
    bench.board->on_checked = [slot, silent_from, largest, frames](int port, uint32_t,
                                                                    const std::vector<uint64_t> &payloads) {
        if ((*frames)[port]++ < silent_from + 4)
            return;
        for (size_t k = 1; k + 1 < payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k]);
            if (grant.slot == slot)
                (*largest)[port] = std::max<uint32_t>((*largest)[port], grant.size);
        }
    };
    co_await bench.frames(bench.setup.frames);
    for (int port = 0; port < dba::kPorts; ++port) {
        const dba::SlaWord &sla = bench.board->state(port).sla[slot];
        uint32_t bound = (sla.f + 3) / 4;
        if ((*largest)[port] > bound)
            Log::get().error("port %d slot %d: grant of %u words after going silent, fixed rate allows %u", port,
                             slot, (*largest)[port], bound);
    }
}

// each domain reset alone in mid-traffic, with an access in the first cycle after it;
// the offset places the engine reset in mid-frame or in the computation after a window closes
Task<void> reset_engine(Bench &bench, double offset) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain before the engine reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(true);
    co_await bench.frames(1);
    co_await bench.kernel.until(bench.mid_frame(0, offset));

    co_await host.write_one(reg::kControl, 1);
    bench.board->engine_reset_begin();
    QspiHost::TableResult during = co_await host.table_read(reg::kTableId, 1);
    if (during.timed_out || !during.error)
        log.error("table read during the engine reset: %s, error %d", during.timed_out ? "timed out" : "done",
                  during.error);
    std::vector<uint32_t> per_port = co_await host.read(reg::port_base(1), 13);
    for (size_t k = 0; k < per_port.size(); ++k)
        if (per_port[k] != 0)
            log.error("port 1 register %zu reads 0x%08x during the engine reset", k, per_port[k]);
    uint32_t link_status = co_await host.read_one(reg::kLinkStatus);
    if (link_status != 0)
        log.error("LINK_STATUS reads 0x%08x during the engine reset", link_status);

    // release and read a table word at once
    co_await host.write_one(reg::kControl, 0);
    bench.board->engine_reset_end();
    QspiHost::TableResult after = co_await host.table_read(reg::kTableId, 1);
    uint64_t expected = dba::pack_id(bench.board->state(0).id[1]);
    if (after.timed_out || after.error || after.data != expected)
        log.error("first table read after the engine reset: %s error %d data 0x%016" PRIx64 ", expected 0x%016" PRIx64,
                  after.timed_out ? "timed out" : "done", after.error, after.data, expected);

    for (int port = 0; port < dba::kPorts; ++port)
        co_await bench.provision_registers(port);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after the engine reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(false);
    bench.board->check_deadlines_from(bench.kernel.now() + 3 * bench.frame());
    co_await bench.frames(6);
}

Task<void> reset_receiver(Bench &bench, int link) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await host.write_one(reg::kAlarmMask, 1u << link);
    co_await bench.kernel.delay(kUs);
    if (bench.top.irq_n == 0)
        log.error("irq_n low before receiver %d reset", link);
    co_await bench.kernel.until(bench.mid_frame(4 * link, 0.3));
    bench.board->loss_begin(link);
    co_await host.write_one(reg::kControl, 1u << (1 + link));
    co_await bench.frames(1.5);
    uint32_t status = co_await host.read_one(reg::kLinkStatus);
    uint32_t alarm = co_await host.read_one(reg::kAlarm);
    if ((status >> link) & 1)
        log.error("LINK_STATUS 0x%08x while receiver %d is in reset", status, link);
    if (!((alarm >> link) & 1))
        log.error("ALARM 0x%08x after receiver %d reset, bit %d expected", alarm, link, link);
    if (bench.top.irq_n != 0 ? (alarm >> link) & 1 : false)
        log.error("irq_n high with ALARM 0x%08x and the bit of link %d unmasked", alarm, link);
    co_await host.write_one(reg::kControl, 0);
    uint32_t first = co_await host.read_one(reg::kLinkStatus);
    for (int other = 0; other < dba::kLinks; ++other)
        if (other != link && !((first >> other) & 1))
            log.error("LINK_STATUS 0x%08x after receiver %d reset: link %d is down", first, link, other);
    co_await bench.frames(6);
    co_await host.write_one(reg::kAlarm, 0x1FF);
    co_await bench.kernel.delay(kUs);
    if (bench.top.irq_n == 0)
        log.error("irq_n low after ALARM was cleared");
    co_await host.write_one(reg::kAlarmMask, 0);
}

Task<void> reset_transmitter(Bench &bench, int link) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    co_await bench.kernel.until(bench.mid_frame(4 * link + 1, 0.6));
    bench.board->transmitter_reset(link, true);
    co_await host.write_one(reg::kControl, 1u << (4 + link));
    co_await bench.frames(1.5);
    uint32_t status = co_await host.read_one(reg::kLinkStatus);
    if ((status >> (4 + link)) & 1)
        log.error("LINK_STATUS 0x%08x while transmitter %d is in reset, peer locked must clear", status, link);
    co_await host.write_one(reg::kControl, 0);
    bench.board->transmitter_reset(link, false);
    uint32_t first = co_await host.read_one(reg::kLinkStatus);
    if (((first >> link) & 1) == 0)
        log.error("LINK_STATUS 0x%08x after transmitter %d reset: its receiver is down", first, link);
    if (!co_await bench.links_up(2 * bench.frame()))
        log.error("link %d did not come back after its transmitter reset", link);
    co_await bench.frames(6);
}

// rst_n pulses with the first QSPI read started at a swept offset after release
Task<void> reset_pin(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain before rst_n");
    for (auto &mac : bench.macs)
        mac->hold_markers(true);
    co_await bench.frames(1);
    co_await bench.kernel.until(bench.mid_frame(2, 0.5));

    bench.board->engine_reset_begin();
    for (int m = 0; m < dba::kLinks; ++m) {
        bench.board->loss_begin(m);
        bench.board->transmitter_reset(m, true);
    }
    for (int offset = 0; offset <= 160; offset += 20) {
        for (int m = 0; m < dba::kLinks; ++m)
            bench.board->loss_begin(m);
        bench.set_reset_pin(true);
        co_await bench.kernel.delay(kUs / 2);
        uint32_t during = co_await host.read_one(reg::kId);
        if (during != 0xFFFFFFFF)
            log.error("ID reads 0x%08x during rst_n, the pull-ups give all ones", during);
        co_await bench.kernel.delay(kUs / 2);
        bench.set_reset_pin(false);
        co_await bench.kernel.delay(static_cast<Time>(offset) * kNs);
        uint32_t first = co_await host.read_one(reg::kId);
        uint32_t second = co_await host.read_one(reg::kId);
        if (first != reg::kIdValue && first != 0xFFFFFFFF)
            log.error("ID reads 0x%08x when started %d ns after rst_n rises", first, offset);
        if (second != reg::kIdValue)
            log.error("ID reads 0x%08x on the second read after rst_n", second);
    }
    bench.board->engine_reset_end();
    for (int m = 0; m < dba::kLinks; ++m)
        bench.board->transmitter_reset(m, false);

    if (!co_await bench.links_up(3 * bench.frame()))
        log.error("links did not come back after rst_n");
    uint32_t control = co_await host.read_one(reg::kControl);
    uint32_t mask = co_await host.read_one(reg::kAlarmMask);
    if (control != 0 || mask != 0)
        log.error("CONTROL 0x%08x ALARM_MASK 0x%08x after rst_n, both clear expected", control, mask);
    for (int port = 0; port < dba::kPorts; ++port)
        co_await bench.provision_registers(port);
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after rst_n");
    for (auto &mac : bench.macs)
        mac->hold_markers(false);
    bench.board->check_deadlines_from(bench.kernel.now() + 3 * bench.frame());
    co_await bench.frames(6);
}

Task<void> reset_each_domain(Bench &bench) {
    co_await bench.start();
    co_await bench.frames(2);
    std::string list = bench.options.get("resets", "engine,receiver,transmitter,pin");
    std::stringstream items(list);
    std::string item;
    while (std::getline(items, item, ',')) {
        Log::get().note("reset of %s", item.c_str());
        if (item == "engine") {
            co_await reset_engine(bench, 0.5);
            co_await reset_engine(bench, 0.11 + 2.4 / bench.setup.frame_us);
        } else if (item == "receiver") {
            for (int m = 0; m < dba::kLinks; ++m)
                co_await reset_receiver(bench, m);
        } else if (item == "transmitter") {
            for (int m = 0; m < dba::kLinks; ++m)
                co_await reset_transmitter(bench, m);
        } else if (item == "pin") {
            co_await reset_pin(bench);
        } else {
            Log::get().error("unknown reset '%s'", item.c_str());
        }
    }
    co_await check_registers(bench, false);
}

// table reads as fast as the host port allows them: TABLE_ADDR once, then one
// TABLE_CMD write per read, each starting as soon as the previous transaction ends
struct HostReadLoad {
    uint32_t address = 0;
    bool open_half = false;
    bool stop = false;
    bool done = false;
    uint64_t commands = 0;
};

// with open_half, a report row is read in the half of its port's open window, and TABLE_ADDR is
// written again when the MAC starts a new frame of that port
Task<void> host_read_load(Bench *bench, std::shared_ptr<HostReadLoad> load) {
    QspiHost &host = *bench->host;
    int port = static_cast<int>((load->address & 0x1FFF) / dba::kSlots);
    auto address = [&] {
        if (!load->open_half)
            return load->address;
        uint32_t window = bench->macs[port / 4]->current_frame(port % 4);
        return (load->address & ~(1u << 13)) | ((window & 1u) << 13);
    };
    uint32_t written = address();
    co_await host.write_one(reg::kTableAddr, written);
    while (!load->stop) {
        if (address() != written) {
            written = address();
            co_await host.write_one(reg::kTableAddr, written);
        }
        co_await host.write_one(reg::kTableCmd, reg::kCmdRead);
        ++load->commands;
    }
    load->done = true;
}

// +host_reads=id|sla|context|report, with +host_read_context=C and +host_read_half=H (or open)
uint32_t host_read_address(const Options &options) {
    static const std::map<std::string, uint32_t> tables = {
        {"id", reg::kTableId}, {"sla", reg::kTableSla}, {"context", reg::kTableContext}, {"report", reg::kTableReport}};
    std::string name = options.get("host_reads");
    auto table = tables.find(name);
    if (table == tables.end()) {
        std::printf("+host_reads=%s names no table (id, sla, context or report)\n", name.c_str());
        std::exit(2);
    }
    uint32_t context = static_cast<uint32_t>(options.number("host_read_context", 0));
    bool open = options.get("host_read_half") == "open";
    uint32_t half = open ? 0 : static_cast<uint32_t>(options.number("host_read_half", 0));
    // contexts up to the width of TABLE_ADDR are let through, so that a refused read can be planted
    if (context >= 8192 || half > 1) {
        std::printf("+host_read_context=%u or +host_read_half=%u out of range\n", context, half);
        std::exit(2);
    }
    return (table->second << 16) | (half << 13) | context;
}

// the static map that the allocation rules give a port: every valid slot in slot order with
// min(F_int + A_int, M_int), charged and clamped as in pass 1, with no polling and no report request
std::vector<dba::Grant> provisioned_static_map(const dba::PortState &state) {
    constexpr uint32_t kRateMask = (1u << 18) - 1;
    const dba::PortConfig &config = state.config;
    const uint32_t overhead = config.overhead;
    uint32_t rem = config.capacity;
    std::vector<dba::Grant> grants;
    std::vector<int> onus;
    int onu = -1;
    bool charged = false;
    for (int s = 0; s < std::min<int>(config.n, dba::kSlots); ++s) {
        if (s == 0 || state.id[s].first) {
            ++onu;
            charged = false;
        }
        if (!state.id[s].valid)
            continue;
        const dba::SlaWord &sla = state.sla[s];
        const dba::Context &context = state.context[s];
        uint32_t fixed = ((sla.f & kRateMask) + (context.frac_f & 3u)) >> 2;
        uint32_t assured = ((sla.a & kRateMask) + (context.frac_a & 3u)) >> 2;
        uint32_t maximum = ((sla.m & kRateMask) + (context.frac_m & 3u)) >> 2;
        uint32_t want = std::min(fixed + assured, maximum);
        if (want > 0 && !charged && rem > overhead) {
            charged = true;
            rem -= overhead;
        }
        uint32_t size = want > 0 && charged ? std::min(want, rem) : 0;
        rem -= size;
        if (size == 0)
            continue;
        dba::Grant grant;
        grant.slot = static_cast<uint16_t>(s);
        grant.alloc_id = state.id[s].alloc_id;
        grant.burst_profile = state.id[s].burst_profile;
        grant.size = static_cast<uint16_t>(size);
        grants.push_back(grant);
        onus.push_back(onu);
    }

    // timeline
    uint32_t time = 0;
    for (size_t k = 0; k < grants.size(); ++k) {
        if (k == 0 || onus[k] != onus[k - 1])
            time += overhead;
        grants[k].start = static_cast<uint16_t>(time);
        time += grants[k].size;
    }
    return grants;
}

// A link lost in mid-run. From the first window that closes after the loss up to the rejoin,
// every map of its ports must be static after loss, equal the provisioned static map and be
// applied at its boundary. The first map of another mode must come after the relock and within
// the rejoin limit.
struct LinkLoss {
    int link = -1;
    bool begun = false;
    bool lost = false;
    bool relocked = false;
    int rejoin_limit = 10;
    uint32_t static_offset = 0;
    uint64_t dropped_at_loss = 0;
    uint64_t dropped_excused = 0;
    bool excused = false;
    std::array<uint32_t, 4> loss_frame{};
    std::array<uint32_t, 4> relock_frame{};
    std::array<bool, 4> rejoined{};
    std::array<uint32_t, 4> rejoin_frame{};
    std::array<int, 4> static_maps{};
    std::array<int, 4> static_boundaries{};
    std::map<std::pair<int, uint32_t>, std::vector<dba::Grant>> expected;
    uint64_t records = 0;
    int mismatches = 0;

    bool on_link(int port) const { return begun && port / 4 == link; }

    // frames whose maps are static, or dynamic but from a window without reports, because the
    // static maps carry no report request
    bool without_reports(int port, uint32_t frame) const {
        int q = port % 4;
        if (!on_link(port) || frames_after(frame, loss_frame[q] + 2) < 0)
            return false;
        return !rejoined[q] || frames_after(frame, rejoin_frame[q] + 2) < 0;
    }

    void map(int port, uint32_t frame, const std::vector<uint64_t> &payloads, const Mac &mac) {
        Log &log = Log::get();
        int q = port % 4;
        if (!on_link(port) || rejoined[q] || frames_after(frame, loss_frame[q] + 2) < 0)
            return;
        dba::MapHeader header = dba::unpack_map_header(payloads.front());
        if (header.mode != static_cast<uint8_t>(dba::Mode::static_loss)) {
            if (!relocked) {
                log.error("port %d frame %u: map of mode %u while link %d was down, static after loss expected",
                          port, frame, header.mode, link);
                return;
            }
            rejoined[q] = true;
            rejoin_frame[q] = frame;
            int after = frames_after(frame, relock_frame[q]);
            if (after > rejoin_limit)
                log.error("port %d rejoined with frame %u, %d frames after the relock in frame %u, the limit is %d",
                          port, frame, after, relock_frame[q], rejoin_limit);
            int wanted = frames_after(frame, loss_frame[q] + 2);
            if (static_maps[q] != wanted)
                log.error("port %d: %d static maps checked before the rejoin with frame %u, %d expected from frame %u",
                          port, static_maps[q], frame, wanted, loss_frame[q] + 2);
            if (std::all_of(rejoined.begin(), rejoined.end(), [](bool done) { return done; })) {
                dropped_excused = mac.counters.reports_dropped - dropped_at_loss;
                excused = true;
            }
            return;
        }

        ++static_maps[q];
        auto found = expected.find({port, frame});
        if (found == expected.end()) {
            log.error("port %d frame %u: static map after loss without a static computation of the model", port,
                      frame);
            return;
        }
        const std::vector<dba::Grant> &want = found->second;
        size_t got = payloads.size() - 2;
        if (got != want.size() && ++mismatches <= 10)
            log.error("port %d frame %u: %zu records in the static map after loss, the provisioned static map has "
                      "%zu", port, frame, got, want.size());
        for (size_t k = 0; k < std::min(got, want.size()); ++k) {
            dba::Grant grant = dba::unpack_grant(payloads[k + 1]);
            const dba::Grant &spec = want[k];
            ++records;
            if ((grant.slot != spec.slot || grant.alloc_id != spec.alloc_id ||
                 grant.burst_profile != spec.burst_profile || grant.report_request || grant.poll ||
                 grant.start != spec.start || grant.size != spec.size + static_offset) &&
                ++mismatches <= 10)
                log.error("port %d frame %u record %zu: slot %u alloc %u profile %u rr %d poll %d start %u size %u, "
                          "the provisioned static map gives slot %u alloc %u profile %u start %u size %u", port,
                          frame, k, grant.slot, grant.alloc_id, grant.burst_profile, grant.report_request,
                          grant.poll, grant.start, grant.size, spec.slot, spec.alloc_id, spec.burst_profile,
                          spec.start, spec.size + static_offset);
        }
        expected.erase(found);
    }

    void boundary(const Boundary &event) {
        int q = event.local_port;
        if (!begun || event.link != link || rejoined[q] || frames_after(event.frame, loss_frame[q] + 2) < 0)
            return;
        if (event.static_applied)
            ++static_boundaries[q];
        else
            Log::get().error("port %d frame %u: the MAC applied no static map at the boundary while link %d was "
                             "down or rejoining", 4 * link + q, event.frame, link);
    }

    void peer_lock(bool locked, const Mac &mac) {
        if (!begun)
            return;
        if (!locked) {
            lost = true;
        } else if (lost && !relocked) {
            relocked = true;
            for (int q = 0; q < 4; ++q)
                relock_frame[q] = mac.current_frame(q);
        }
    }

    void finish(const Mac &mac) const {
        Log &log = Log::get();
        if (!lost)
            log.error("link %d: the MAC never saw the design's receiver out of lock", link);
        if (!relocked)
            log.error("link %d: the design's receiver did not relock", link);
        int longest = 0;
        for (int q = 0; q < 4; ++q) {
            int port = 4 * link + q;
            if (!rejoined[q]) {
                log.error("port %d: no map after the relock that is not static after loss", port);
                continue;
            }
            longest = std::max(longest, frames_after(rejoin_frame[q], relock_frame[q]));
            if (static_maps[q] == 0 || static_boundaries[q] != static_maps[q])
                log.error("port %d: %d static maps checked and %d applied at their boundaries", port, static_maps[q],
                          static_boundaries[q]);
            log.note("port %d: lost in frame %u, static maps of frames %u to %u, relock in frame %u, rejoined with "
                     "frame %u", port, loss_frame[q], loss_frame[q] + 2, rejoin_frame[q] - 1, relock_frame[q],
                     rejoin_frame[q]);
        }
        log.note("link %d: rejoined within %d frames of the relock, the limit is %d; %" PRIu64 " static records "
                 "checked against the provisioned static map; %" PRIu64 " reports dropped by the MAC during the loss",
                 link, longest, rejoin_limit, records, dropped_excused);

        // reports of the window open at the loss, and those still queued at the relock, are dropped
        uint64_t dropped = mac.counters.reports_dropped - dropped_excused;
        if (excused && dropped != 0)
            log.error("link %d MAC dropped %" PRIu64 " reports outside the loss", link, dropped);
    }
};

// full-length run with the issue rate probes and the slack of every map
Task<void> full_length(Bench &bench) {
    Log &log = Log::get();

    // At the end of their bursts the reports of a full timeline bunch up in the last
    // part of the frame, more than a link can carry before the next marker, so they
    // are spread over the first 90% of the window instead (+report_spread=0 keeps
    // them at the end of their bursts).
    double spread = bench.options.number("report_spread", 0.9);
    if (spread > 0)
        for (auto &mac : bench.macs)
            mac->set_report_timing(2, spread);

    // +loss_link=M: the forwarded clock of link M stops +loss_after frames (6) into the measured
    // frames, at 0.4 of its ports' frame, for +loss_frames (4)
    auto loss = std::make_shared<LinkLoss>();
    loss->link = static_cast<int>(bench.options.number("loss_link", -1));
    if (loss->link < -1 || loss->link >= dba::kLinks) {
        std::printf("+loss_link=%d names no link\n", loss->link);
        std::exit(2);
    }
    loss->rejoin_limit = static_cast<int>(bench.options.number("rejoin_frames", 10));
    loss->static_offset = static_cast<uint32_t>(bench.options.number("static_offset", 0));
    const double loss_after = bench.options.number("loss_after", 6);
    const double loss_frames = bench.options.number("loss_frames", 4);

    co_await bench.start();
    co_await bench.frames(2);

    // +class_figure: the latency-bound class's figure on every class slot, as lb_latency_at_pins
    std::shared_ptr<ClassWatch> watch;
    if (bench.options.flag("class_figure"))
        watch = watch_class(bench, 0xFFF);
    auto watched_compute = bench.board->on_compute;
    auto watched_checked = bench.board->on_checked;
    if (loss->link >= 0) {
        bench.board->on_compute = [watched_compute, loss](int port, uint32_t frame, dba::Mode mode,
                                                          const dba::PortState &before,
                                                          const std::array<dba::Report, dba::kSlots> &reports) {
            if (watched_compute)
                watched_compute(port, frame, mode, before, reports);
            if (loss->on_link(port) && mode == dba::Mode::static_loss)
                loss->expected[{port, frame}] = provisioned_static_map(before);
        };
        Mac *lost = bench.macs[loss->link].get();
        auto boundary = lost->on_boundary;
        lost->on_boundary = [boundary, loss](const Boundary &event) {
            boundary(event);
            loss->boundary(event);
        };
        auto peer_lock = lost->on_peer_lock;
        lost->on_peer_lock = [peer_lock, loss, lost](int link, bool locked) {
            peer_lock(link, locked);
            loss->peer_lock(locked, *lost);
        };
    }

    // two frames on, every map must come from a window in which every slot reported
    auto short_windows = std::make_shared<int>(0);
    auto full_windows = std::make_shared<int>(0);
    Time counted_from = bench.kernel.now() + 2 * bench.frame();
    Bench *run = &bench;
    bench.board->on_checked = [=](int port, uint32_t frame, const std::vector<uint64_t> &payloads) {
        if (watched_checked)
            watched_checked(port, frame, payloads);
        loss->map(port, frame, payloads, *run->macs[port / 4]);
        if (run->kernel.now() < counted_from || loss->without_reports(port, frame))
            return;
        std::array<dba::Report, dba::kSlots> reports = run->macs[port / 4]->reports(port % 4, frame - 2);
        int present = static_cast<int>(std::count_if(reports.begin(), reports.end(),
                                                     [](const dba::Report &report) { return report.present; }));
        int slots = run->setup.ports[port].config.n;
        if (present < slots) {
            if (++*short_windows <= 10)
                Log::get().error("port %d frame %u: map built from a window with %d of %d slots reporting", port,
                                 frame, present, slots);
        } else {
            ++*full_windows;
        }
    };

    std::shared_ptr<HostReadLoad> load;
    if (bench.options.values.count("host_reads")) {
        load = std::make_shared<HostReadLoad>();
        load->address = host_read_address(bench.options);
        load->open_half = bench.options.get("host_read_half") == "open" &&
                          (load->address & 0x1FFF) < static_cast<uint32_t>(dba::kPorts * dba::kSlots);
    }

    // +repeat_context=C: after every marker, every +repeat_every-th word (1) of the next +repeat_words
    // (128) is the report of slot C mod 512 of that local port, on every link
    int repeat_context = static_cast<int>(bench.options.number("repeat_context", -1));
    if (repeat_context >= dba::kPorts * dba::kSlots) {
        std::printf("+repeat_context=%d out of range\n", repeat_context);
        std::exit(2);
    }
    if (repeat_context >= 0)
        for (auto &mac : bench.macs)
            mac->repeat_report(repeat_context / dba::kSlots % 4, static_cast<uint16_t>(repeat_context % dba::kSlots),
                               static_cast<uint32_t>(bench.options.number("repeat_every", 1)),
                               static_cast<uint32_t>(bench.options.number("repeat_words", 128)), true);

    bench.top.probe_enable = 1;
    bench.kernel.touch();
    if (load)
        bench.kernel.spawn(host_read_load(&bench, load));
    if (loss->link >= 0) {
        // the measured frames end when those of a run without the loss end
        const Time measured_end =
            bench.kernel.now() + static_cast<Time>(bench.setup.frames * bench.setup.frame_us * kUs);
        Mac &lost = *bench.macs[loss->link];
        co_await bench.frames(loss_after);
        co_await bench.kernel.until(bench.mid_frame(4 * loss->link, 0.4));
        for (int q = 0; q < 4; ++q)
            loss->loss_frame[q] = lost.current_frame(q);
        loss->dropped_at_loss = lost.counters.reports_dropped;
        loss->begun = true;
        bench.board->loss_begin(loss->link);
        lost.stop_clock(true);
        co_await bench.frames(loss_frames);
        lost.stop_clock(false);
        if (bench.kernel.now() >= measured_end)
            log.error("the loss of link %d outlasts the measured frames", loss->link);
        else
            co_await bench.kernel.until(measured_end);
    } else {
        co_await bench.frames(bench.setup.frames);
    }
    if (load) {
        load->stop = true;
        while (!load->done)
            co_await bench.kernel.delay(100 * kNs);
        co_await bench.kernel.delay(kUs);
    }
    bench.top.probe_enable = 0;
    bench.kernel.touch();
    co_await bench.kernel.delay(kUs);
    bench.board->on_checked = nullptr;
    bench.board->on_compute = nullptr;

    uint64_t lane_cycles = bench.top.probe_lane_cycles;
    uint64_t issues = bench.top.probe_issue_cycles;
    double pass_mark = bench.options.number("issue_pass", 0.72);
    if (lane_cycles == 0) {
        log.error("issue rate probes saw no lane cycle in pass 1 or 3 (build with DBA_PROBES)");
    } else {
        double rate = static_cast<double>(issues) / lane_cycles;
        log.note("engine issue rate %.4f (%" PRIu64 " reads in %" PRIu64 " lane cycles of passes 1 and 3)", rate,
                 issues, lane_cycles);
        if (rate < pass_mark)
            log.error("engine issue rate %.4f is below the pass mark %.2f", rate, pass_mark);
        uint64_t conflicts = bench.top.probe_conflict_losses;
        uint64_t blocked = bench.top.probe_blocked_losses;
        uint64_t credits = bench.top.probe_credit_stalls;
        log.note("lost lane cycles %" PRIu64 ": %" PRIu64 " to lane conflicts, %" PRIu64 " to host reads, %" PRIu64
                 " to write-back credits, %" PRId64 " other",
                 lane_cycles - issues, conflicts, blocked, credits,
                 static_cast<int64_t>(lane_cycles - issues) - static_cast<int64_t>(conflicts + blocked + credits));
        log.note("write-back requests lost at port B %" PRIu64 ", host reads %" PRIu64 " (%" PRIu64
                 " forced, %" PRIu64 " bank cycles held off)",
                 static_cast<uint64_t>(bench.top.probe_write_losses), static_cast<uint64_t>(bench.top.probe_host_reads),
                 static_cast<uint64_t>(bench.top.probe_host_forced),
                 static_cast<uint64_t>(bench.top.probe_blocked_cycles));
    }

    // every table read command must have reached a bank while the probes counted; a report row read
    // held by ingest may still be busy when the next command comes, which the port then ignores
    if (load) {
        uint64_t granted = bench.top.probe_host_reads;
        bool report = (load->address >> 16) == reg::kTableReport;
        log.note("host read load: %" PRIu64 " table reads of 0x%05x commanded, %" PRIu64 " granted", load->commands,
                 load->address, granted);
        if (load->commands == 0 || granted > load->commands || (!report && granted != load->commands) ||
            (report && granted == 0))
            log.error("host read load: %" PRIu64 " table reads commanded, %" PRIu64 " granted by the banks",
                      load->commands, granted);
        if (report)
            log.note("report row reads: longest wait %u engine cycles; ingest wrote one row in at most %u "
                     "consecutive cycles", static_cast<uint32_t>(bench.top.probe_report_read_wait_max),
                     static_cast<uint32_t>(bench.top.probe_report_run));
        uint32_t status = co_await bench.host->table_status();
        if (status & 3)
            log.error("host read load: TABLE_STATUS 0x%08x after the last read", status);
    }

    if (*full_windows == 0)
        log.error("no map from a window in which every slot reported");
    log.note("%d maps from windows in which every slot reported, %d from windows with a slot missing",
             *full_windows, *short_windows);
    if (repeat_context >= 0)
        log.note("repeated reports of slot %d sent: %" PRIu64 ", %" PRIu64 " and %" PRIu64 " on links 0 to 2",
                 repeat_context % dba::kSlots, bench.macs[0]->counters.repeats_sent,
                 bench.macs[1]->counters.repeats_sent, bench.macs[2]->counters.repeats_sent);
    for (auto &mac : bench.macs)
        if (mac->link != loss->link && mac->counters.reports_dropped != 0)
            log.error("link %d MAC dropped %" PRIu64 " reports that missed their window", mac->link,
                      mac->counters.reports_dropped);
    if (loss->link >= 0)
        loss->finish(*bench.macs[loss->link]);
    if (watch)
        finish_watch(*watch, static_cast<uint64_t>(bench.options.number("least_figures", 1)),
                     static_cast<uint64_t>(bench.options.number("least_bursts", 0)));

    co_await check_registers(bench, false);
}

}

void add_stated_tests(std::map<std::string, TestBody> &registry);

const std::map<std::string, TestBody> &test_registry() {
    static const std::map<std::string, TestBody> registry = [] {
        std::map<std::string, TestBody> tests = {
            {"drifting_clocks", drifting_clocks},
            {"flywheel_clear", flywheel_clear},
            {"full_length", full_length},
            {"idle_surplus", smoke},
            {"link_loss_mid_frame", link_loss_mid_frame},
            {"link_loss_one_direction", link_loss_one_direction},
            {"link_training", link_training},
            {"long_loss_relock", long_loss_relock},
            {"lost_marker", lost_marker},
            {"map_end_in_frame", smoke},
            {"poll_after_silence", poll_after_silence},
            {"report_crc_errors", report_crc_errors},
            {"reset_each_domain", reset_each_domain},
            {"silent_alloc_id", silent_alloc_id},
            {"skewed_reports", skewed_reports},
            {"sla_write_generation", sla_write_generation},
            {"smoke", smoke},
            {"status_cadence", status_cadence},
            {"transmitter_training", transmitter_training},
        };
        add_scenario_tests(tests);
        add_link_tests(tests);
        add_engine_tests(tests);
        add_fault_tests(tests);
        add_bank_tests(tests);
        add_review_tests(tests);
        add_decided_tests(tests);
        add_latency_tests(tests);
        add_counter_tests(tests);
        add_stated_tests(tests);
        add_marker_tests(tests);
        add_spec_tests(tests);
        return tests;
    }();
    return registry;
}

}
