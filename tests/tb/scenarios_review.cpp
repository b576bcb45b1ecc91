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

// longest wait of a report row read against a drained backlog, engine cycles (interfaces
// chapter, Table access and posted writes)
constexpr uint32_t kReportReadBound = 791;

// longest wait of an ID, SLA or context read, engine cycles (same section)
constexpr uint32_t kWordReadBound = 16;

// half the receive FIFO, the least run of writes of one report row that counts as a drained backlog
constexpr uint32_t kDrainedRun = 256;

// Reads that a computation cut by an engine reset had granted but not yet written back: the 16
// places of the lane's write-back queue and the four cycles from a port B grant to the EBR.
constexpr int kUnlandedReads = 16 + 4;

// rising edge of SCK that carries the 32nd bit of a one-word write, from its start
constexpr Time kWriteTakesEffect = 1350 * kNs;

constexpr uint16_t kEccCorrected = 0x0011;

double microseconds(int64_t duration) { return static_cast<double>(duration) / 1e6; }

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

uint64_t report_row(const dba::Report &report) { return report.present ? (uint64_t{1} << 24) | report.demand : 0; }

// a table read that also returns the TABLE_STATUS that ended its busy time
struct StatusRead {
    uint32_t status = 1;
    uint64_t data = 0;
};

Task<StatusRead> read_with_status(QspiHost &host, uint32_t address) {
    StatusRead result;
    co_await host.write_one(reg::kTableAddr, address);
    co_await host.write_one(reg::kTableCmd, reg::kCmdRead);
    for (int poll = 0; poll < 20 && (result.status & 1); ++poll)
        result.status = co_await host.table_status();
    std::vector<uint32_t> data = co_await host.read(reg::kTableDataLo, 2);
    result.data = (uint64_t{data[1]} << 32) | data[0];
    co_return result;
}

// Marker K of port 0 is followed at once by a marker of K + 1, which closes window K, so the clear
// of the new half waits for the 512-slot computation of window K - 1 and ingest holds link 0 for
// about 19 us. Meanwhile every report that the MAC sends is the report of one slot of port 1, so
// the receive FIFO fills with reports of that slot and ingest writes its row in every cycle of the
// drain. The host reads that row as fast as its port allows, and every read must be granted within
// the bound that the interfaces chapter gives for a report row.
Task<void> report_row_drain(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int long_port = 0, read_port = 1;
    const auto slot = static_cast<uint16_t>(bench.options.number("slot", 3));
    const Time repeat_length = static_cast<Time>(bench.options.number("repeat_us", 30) * kUs);
    Mac &mac = *bench.macs[0];
    co_await bench.start();
    co_await bench.frames(3);

    // the window whose reports the second marker would reject is sent empty
    co_await inside_frame(bench, long_port, 0.5, 0.9);
    const uint32_t frame = mac.current_frame(long_port) + 1;
    mac.mute_window(long_port, frame);
    auto started = std::make_shared<Time>(kNever);
    Kernel *kernel = &bench.kernel;
    Mac *own = &mac;
    auto previous = mac.on_marker;
    const auto words = static_cast<uint32_t>(microseconds(static_cast<int64_t>(repeat_length)) * 30);
    mac.on_marker = [=](int m, int q, uint32_t f) {
        previous(m, q, f);
        if (q != long_port || f != frame || *started != kNever)
            return;
        Mac::RawWord early;
        early.type = static_cast<uint8_t>(dba::WordType::marker);
        early.payload = dba::pack_marker(static_cast<uint8_t>(long_port), frame + 1);
        own->send_raw(early);
        own->repeat_report(read_port, slot, 1, words, false);
        *started = kernel->now();
    };
    Time limit = bench.kernel.now() + bench.frame();
    while (*started == kNever && bench.kernel.now() < limit)
        co_await bench.kernel.delay(kUs / 10);
    mac.on_marker = previous;
    if (*started == kNever) {
        log.error("port %d: marker %u was never sent", long_port, frame);
        co_return;
    }

    // one TABLE_ADDR, then one TABLE_CMD write after another; a command that meets a busy read is
    // ignored, so every read starts within a transaction of the one before ending
    const uint32_t window = mac.current_frame(read_port);
    const uint32_t row_address =
        ((window & 1u) << 13) | static_cast<uint32_t>(dba::kSlots * read_port + slot);
    uint64_t reads_before = bench.top.probe_host_read_count;
    co_await host.write_one(reg::kTableAddr, (reg::kTableReport << 16) | row_address);
    uint64_t commands = 0;
    while (bench.kernel.now() < *started + repeat_length + 2 * kUs) {
        co_await host.write_one(reg::kTableCmd, reg::kCmdRead);
        ++commands;
    }
    uint32_t status = 1;
    for (int poll = 0; poll < 20 && (status & 1); ++poll)
        status = co_await host.table_status();
    if (status & 3)
        log.error("report row of port %d slot %u: TABLE_STATUS 0x%08x after the last read", read_port, slot, status);

    uint64_t reads = bench.top.probe_host_read_count - reads_before;
    uint32_t longest = bench.top.probe_report_read_wait_max;
    uint32_t run = bench.top.probe_report_run;
    log.note("port %d slot %u: %" PRIu64 " reports sent in %.1f us, %" PRIu64 " TABLE_CMD writes, %" PRIu64
             " reads of its row, the longest waiting %u engine cycles; ingest wrote one row in %u consecutive cycles",
             read_port, slot, mac.counters.repeats_sent, microseconds(static_cast<int64_t>(repeat_length)), commands,
             reads, longest, run);
    if (run < kDrainedRun)
        log.error("ingest wrote one report row in at most %u consecutive cycles, so no backlog of one slot's reports "
                  "was drained", run);
    if (longest <= kWordReadBound)
        log.error("no read of the report row of port %d slot %u waited past %u engine cycles, so none met the drain",
                  read_port, slot, kWordReadBound);
    if (longest > kReportReadBound)
        log.error("report row of port %d slot %u: a read waited %u engine cycles against a drained backlog, the "
                  "bound is %u", read_port, slot, longest, kReportReadBound);

    // the row holds the last report of the slot
    QspiHost::TableResult row = co_await host.table_read(reg::kTableReport, row_address);
    uint64_t expected = report_row(mac.reports(read_port, window)[slot]);
    if (row.timed_out || row.error || row.data != expected)
        log.error("report row of port %d slot %u window %u reads %s%s0x%08" PRIx64 ", 0x%08" PRIx64 " expected",
                  read_port, slot, window, row.timed_out ? "timed out " : "", row.error ? "error " : "", row.data,
                  expected);

    co_await bench.frames(bench.setup.frames);
    co_await check_registers(bench, false);
}

// A batch of port 0, which computes 512 slots, is posted and read back before its commit, and
// committed again just after the port's window closes, so that it waits for the computation. An
// ID or SLA read of the word that the batch's last entry writes must return the old word for as
// long as TABLE_STATUS shows that entry posted, and so must the per-port register that it writes,
// and both take the new value once the batch is applied.
Task<void> posted_word_read(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0;
    Mac &mac = *bench.macs[port / 4];
    co_await bench.start();
    co_await bench.frames(3);

    for (uint32_t table : {reg::kTableSla, reg::kTableId}) {
        const char *name = table == reg::kTableSla ? "SLA" : "ID";
        const int slot = table == reg::kTableSla ? 2 : 5;
        const uint32_t address = (table << 16) | static_cast<uint32_t>(dba::kSlots * port + slot);
        const dba::PortState &state = bench.board->state(port);
        const uint64_t old_word = table == reg::kTableSla ? dba::pack_sla(state.sla[slot]) : dba::pack_id(state.id[slot]);
        uint64_t new_word = 0;
        if (table == reg::kTableSla) {
            dba::SlaWord sla = state.sla[slot];
            sla.f += 8;
            sla.m += 8;
            new_word = dba::pack_sla(sla);
        } else {
            dba::IdWord id = state.id[slot];
            id.alloc_id ^= 0x155;
            new_word = dba::pack_id(id);
        }
        const uint32_t old_capacity = state.config.capacity;
        const uint32_t new_capacity = old_capacity - 16;

        auto check = [&](const char *when, const StatusRead &read, uint64_t expected) {
            if ((read.status & 3) != 0 || read.data != expected)
                log.error("%s word of port %d slot %d %s: status 0x%08x data 0x%016" PRIx64 ", 0x%016" PRIx64
                          " expected", name, port, slot, when, read.status, read.data, expected);
        };

        // posted, not yet committed
        co_await inside_frame(bench, port, 0.5, 0.8);
        co_await post_register(host, port, reg::kCapacity, new_capacity);
        PostedEntry entry;
        entry.table_address = address;
        entry.data = new_word;
        co_await host.post(entry);
        StatusRead posted = co_await read_with_status(host, address);
        uint32_t capacity = co_await host.read_one(reg::port_base(port) + reg::kCapacity);
        check("read with its batch posted and not committed", posted, old_word);
        if (((posted.status >> 8) & 0xFF) != 2)
            log.error("TABLE_STATUS 0x%08x with two entries posted", posted.status);
        if (capacity != old_capacity)
            log.error("CAPACITY of port %d reads %u with %u posted and not committed, %u expected", port, capacity,
                      new_capacity, old_capacity);

        // committed while the port is computed, so the batch waits for the computation
        co_await bench.kernel.until(mac.next_boundary_estimate(port % 4) + kUs);
        co_await host.commit(port);
        StatusRead waiting = co_await read_with_status(host, address);
        capacity = co_await host.read_one(reg::port_base(port) + reg::kCapacity);
        uint32_t status = co_await host.table_status();
        uint32_t left = (waiting.status >> 8) & 0xFF;
        log.note("%s word of port %d slot %d read with %u of 2 entries of its committed batch still posted", name,
                 port, slot, left);
        if (left == 0)
            log.error("the batch of port %d was applied before the %s read ended, so the read never met it", port,
                      name);
        else
            check("read with its committed batch still posted", waiting, old_word);
        if (((status >> 8) & 0xFF) == 2 && capacity != old_capacity)
            log.error("CAPACITY of port %d reads %u with its committed batch still posted, %u expected", port,
                      capacity, old_capacity);

        // applied after the computation
        if (!co_await host.wait_posted_empty(2 * bench.frame()))
            log.error("the batch of port %d was not applied within two frames", port);
        StatusRead applied = co_await read_with_status(host, address);
        capacity = co_await host.read_one(reg::port_base(port) + reg::kCapacity);
        check("read after its batch was applied", applied, new_word);
        if (capacity != new_capacity)
            log.error("CAPACITY of port %d reads %u after its batch was applied, %u expected", port, capacity,
                      new_capacity);
        co_await bench.frames(1);
    }

    co_await bench.frames(2);
    co_await check_registers(bench, false);
}

}

ContextPair computation_contexts(Bench &bench, int port, const std::array<dba::Report, dba::kSlots> &reports,
                                 dba::Mode mode) {
    ContextPair pair;
    dba::PortState state = bench.board->state(port);
    pair.before = state.context;
    uint32_t n = std::min<uint32_t>(state.config.n, dba::kSlots);
    uint32_t start = 0;
    bool dynamic = mode == dba::Mode::dynamic && !state.config.static_mode;
    if (dynamic && state.rotating_start < n && (state.rotating_start == 0 || state.id[state.rotating_start].first))
        start = state.rotating_start;
    for (uint32_t k = 0; k < n; ++k)
        pair.order.push_back(static_cast<int>((start + k) % n));
    dba::compute_port(state, reports, mode);
    pair.after = state.context;
    return pair;
}

// The engine chapter, section Engine reset: a cut computation leaves every slot with the context
// of the last computation whose write-back reached the EBR. Write-backs land in the order of the
// sweep, so the slots written form a prefix of it. The prefix is found by reading contexts over
// the host port, every context read must be one of the two, and the scoreboard then continues
// from the contexts that the rule gives. Returns the number of slots written back, or -1.
Task<int> cut_contexts(Bench &bench, int port, const ContextPair &pair) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    auto context_at = [&](int position) -> Task<int> {
        int slot = pair.order[position];
        QspiHost::TableResult word =
            co_await host.table_read(reg::kTableContext, static_cast<uint32_t>(dba::kSlots * port + slot));
        uint64_t before = dba::pack_context(pair.before[slot]);
        uint64_t after = dba::pack_context(pair.after[slot]);
        if (before == after)
            log.error("port %d slot %d: the computation leaves its context unchanged, so the test cannot place the cut",
                      port, slot);
        if (word.timed_out || word.error || (word.data != before && word.data != after)) {
            log.error("port %d slot %d: context reads %s%s0x%016" PRIx64 " after the reset, 0x%016" PRIx64
                      " before the cut computation or 0x%016" PRIx64 " after it expected",
                      port, slot, word.timed_out ? "timed out " : "", word.error ? "error " : "", word.data, before,
                      after);
            co_return -1;
        }
        co_return word.data == after ? 1 : 0;
    };

    int low = 0, high = static_cast<int>(pair.order.size());
    while (low < high) {
        int middle = (low + high) / 2;
        int written = co_await context_at(middle);
        if (written < 0)
            co_return -1;
        if (written)
            low = middle + 1;
        else
            high = middle;
    }

    // a few more positions on both sides of the cut
    for (int position : {0, low - 2, low - 1, low, low + 1, static_cast<int>(pair.order.size()) - 1}) {
        if (position < 0 || position >= static_cast<int>(pair.order.size()))
            continue;
        int written = co_await context_at(position);
        if (written >= 0 && written != (position < low ? 1 : 0))
            log.error("port %d slot %d (position %d of the sweep): context %s written back, but the write-backs "
                      "that landed end at position %d", port, pair.order[position], position,
                      written ? "was" : "was not", low);
    }
    for (size_t position = 0; position < pair.order.size(); ++position) {
        int slot = pair.order[position];
        bench.board->set_context(port, slot, static_cast<int>(position) < low ? pair.after[slot] : pair.before[slot]);
    }
    co_return low;
}

// the engine reset itself, with the markers held from before it until the ports are provisioned again
Task<void> engine_reset(Bench &bench, Time when) {
    QspiHost &host = *bench.host;
    co_await bench.kernel.until(when - kWriteTakesEffect);
    co_await host.write_one(reg::kControl, 1);
    bench.board->engine_reset_begin();
    co_await bench.kernel.delay(kUs);
    co_await host.write_one(reg::kControl, 0);
    bench.board->engine_reset_end();
}

Task<void> resume_after_reset(Bench &bench, const std::array<uint32_t, dba::kPorts> &mode_control) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    for (int port = 0; port < dba::kPorts; ++port) {
        const dba::PortConfig &config = bench.setup.ports[port].config;
        co_await host.post_port_registers(port, config.n, config.capacity, config.overhead,
                                          bench.setup.ports[port].lead_cycles, mode_control[port]);
        co_await host.commit(port);
    }
    if (!co_await host.wait_posted_empty(10 * bench.frame()))
        log.error("posted queue did not drain after the engine reset");
    for (auto &mac : bench.macs)
        mac->hold_markers(false);
    bench.board->check_deadlines_from(bench.kernel.now() + 3 * bench.frame());
}

namespace {

// SLA word of a slot of the batch that the first reset cuts, by version
uint64_t batch_word(const dba::SlaWord &base, int version) {
    dba::SlaWord sla = base;
    sla.f += 4 * static_cast<uint32_t>(version);
    sla.m += 4 * static_cast<uint32_t>(version);
    return dba::pack_sla(sla);
}

// Two engine resets cut a computation of port 0 (512 slots) with its write-backs queued. The
// first falls in the port's first computation, a static sweep over ID words that each hold one
// flipped bit, so that the banks take a correction in nearly every cycle. The second falls in
// pass 3 of a dynamic computation and in a batch of 48 SLA writes of port 1 that is being
// applied. After each, the contexts of port 0 must follow the rule of a cut computation, the
// words still flipped must be counted once, the batch must end after some entry and be whole
// once the host repeats it, and every later map must match the model from the contexts that
// the rule leaves.
Task<void> engine_reset_cut(Bench &bench) {
    Log &log = Log::get();
    QspiHost &host = *bench.host;
    const int port = 0, batch_port = 1, batch_slots = 8, versions = 6;
    const int q = port % 4;
    Mac &mac = *bench.macs[port / 4];
    const auto n = static_cast<int>(bench.setup.ports[port].config.n);
    std::array<uint32_t, dba::kPorts> mode_control{};
    for (int p = 0; p < dba::kPorts; ++p)
        mode_control[p] = bench.mode_control(p);

    // frames of the markers of port 0 that reach the link
    auto markers = std::make_shared<std::vector<uint32_t>>();
    auto previous = mac.on_marker;
    mac.on_marker = [previous, markers, q](int m, int local, uint32_t frame) {
        previous(m, local, frame);
        if (local == q)
            markers->push_back(frame);
    };
    co_await bench.start();

    // The first marker after start opens a window and the next one closes it, so the second
    // boundary starts the first computation, in which the banks correct every ID word they read.
    while (markers->empty())
        co_await bench.kernel.delay(kUs / 10);
    const uint32_t first_marker = markers->front();
    co_await until_frame(bench, port, first_marker);
    const Time boundary = mac.next_boundary_estimate(q);
    co_await bench.kernel.until(boundary + kUs / 5);
    for (auto &each : bench.macs)
        each->hold_markers(true);
    if (markers->size() != 2 || markers->back() != first_marker + 1)
        log.error("port %d: markers of frames %u to %u before the first reset, %u and %u expected", port,
                  markers->front(), markers->back(), first_marker, first_marker + 1);
    ContextPair sweep = computation_contexts(bench, port, {}, dba::Mode::static_host);
    co_await engine_reset(bench, boundary + static_cast<Time>(bench.options.number("static_cut_us", 3.5) * kUs));

    int written = co_await cut_contexts(bench, port, sweep);
    if (written == 0 || written == n)
        log.error("port %d: %d of %d contexts written back, so the reset did not cut the static sweep", port, written,
                  n);
    else if (written > 0)
        log.note("port %d: the reset cut the static sweep after %d of %d write-backs", port, written, n);

    // port 0 computes dynamically from here on
    mode_control[port] &= ~1u;
    co_await resume_after_reset(bench, mode_control);

    // ID words whose correction had not landed are corrected once, after the reset
    co_await bench.frames(2);
    std::vector<uint32_t> ecc = co_await host.read(kEccCorrected, 2);
    co_await bench.frames(1);
    std::vector<uint32_t> later = co_await host.read(kEccCorrected, 2);
    log.note("ECC_CORRECTED %u after the first reset, of %d flipped ID words", ecc[0], n);
    const int unread = n - written;
    if (written > 0 && (static_cast<int>(ecc[0]) > unread || static_cast<int>(ecc[0]) < unread - kUnlandedReads))
        log.error("ECC_CORRECTED %u after the reset, but %d of %d flipped ID words had been written back before it, "
                  "so %d to %d expected", ecc[0], written, n, unread - kUnlandedReads, unread);
    if (later[0] != ecc[0] || ecc[1] != 0 || later[1] != 0)
        log.error("ECC_CORRECTED %u to %u and ECC_UNCORRECT %u to %u over a frame after the corrections", ecc[0],
                  later[0], ecc[1], later[1]);

    // the batch of port 1, posted in the quiet part of its frame and committed just before the reset
    const dba::PortState &batch_state = bench.board->state(batch_port);
    std::array<dba::SlaWord, batch_slots> base{};
    for (int s = 0; s < batch_slots; ++s)
        base[s] = batch_state.sla[s];
    std::vector<PostedEntry> batch;
    for (int version = 1; version <= versions; ++version)
        for (int s = 0; s < batch_slots; ++s) {
            PostedEntry entry;
            entry.table_address = (reg::kTableSla << 16) | static_cast<uint32_t>(dba::kSlots * batch_port + s);
            entry.data = batch_word(base[s], version);
            batch.push_back(entry);
        }
    for (const PostedEntry &entry : batch)
        co_await host.post(entry);

    // the second reset falls in pass 3 of port 0 and in the writes of the batch
    co_await bench.frames(1);
    co_await inside_frame(bench, port, 0.5, 0.9);
    const Time second_boundary = mac.next_boundary_estimate(q);
    const uint32_t window = mac.current_frame(q);
    const Time cut = second_boundary + static_cast<Time>(bench.options.number("pass3_cut_us", 15.5) * kUs);
    co_await bench.kernel.until(second_boundary + kUs / 5);
    for (auto &each : bench.macs)
        each->hold_markers(true);
    ContextPair pass3 = computation_contexts(bench, port, mac.reports(q, window), dba::Mode::dynamic);
    co_await bench.kernel.until(cut - 2 * kWriteTakesEffect - 200 * kNs);
    co_await host.commit(batch_port);
    co_await engine_reset(bench, cut);

    uint32_t status = co_await host.table_status();
    if ((status >> 8) & 0xFF)
        log.error("TABLE_STATUS 0x%08x after the engine reset, which empties the posted queue", status);

    // slot s of the batch holds the version of the last of its entries that landed
    std::array<int, batch_slots> version{};
    for (int s = 0; s < batch_slots; ++s) {
        QspiHost::TableResult word =
            co_await host.table_read(reg::kTableSla, static_cast<uint32_t>(dba::kSlots * batch_port + s));
        version[s] = -1;
        for (int v = 0; v <= versions; ++v)
            if (!word.error && !word.timed_out && word.data == batch_word(base[s], v))
                version[s] = v;
        if (version[s] < 0)
            log.error("port %d slot %d: SLA word reads 0x%016" PRIx64 " after the reset cut its batch, which wrote "
                      "none such", batch_port, s, word.data);
    }
    int applied = -1;
    for (int entries = 0; entries <= versions * batch_slots; ++entries) {
        bool fits = true;
        for (int s = 0; s < batch_slots; ++s)
            fits &= version[s] == (entries > s ? (entries - s - 1) / batch_slots + 1 : 0);
        if (fits)
            applied = entries;
    }
    if (applied < 0)
        log.error("port %d: SLA words at versions %d %d %d %d %d %d %d %d fit no end of the batch after one entry",
                  batch_port, version[0], version[1], version[2], version[3], version[4], version[5], version[6],
                  version[7]);
    else if (applied == 0 || applied == versions * batch_slots)
        log.error("port %d: %d of %d entries of the batch were written, so the reset did not cut it", batch_port,
                  applied, versions * batch_slots);
    else
        log.note("port %d: the reset cut the batch after %d of %d entries", batch_port, applied,
                 versions * batch_slots);

    written = co_await cut_contexts(bench, port, pass3);
    if (written == 0 || written == n)
        log.error("port %d: %d of %d contexts written back, so the reset did not cut pass 3", port, written, n);
    else if (written > 0)
        log.note("port %d: the reset cut pass 3 after %d of %d write-backs, from slot %d", port, written, n,
                 pass3.order.front());

    // the host repeats the batch that the reset cut
    for (const PostedEntry &entry : batch)
        co_await host.post(entry);
    co_await host.commit(batch_port);
    co_await resume_after_reset(bench, mode_control);
    for (int s = 0; s < batch_slots; ++s) {
        QspiHost::TableResult word =
            co_await host.table_read(reg::kTableSla, static_cast<uint32_t>(dba::kSlots * batch_port + s));
        if (word.error || word.timed_out || word.data != batch_word(base[s], versions))
            log.error("port %d slot %d: SLA word reads 0x%016" PRIx64 " after the batch was repeated, 0x%016" PRIx64
                      " expected", batch_port, s, word.data, batch_word(base[s], versions));
    }

    co_await bench.frames(bench.setup.frames);
    RegisterExpect expect;
    expect.reporting_ports = 0xFFFu & ~(1u << port);
    co_await check_registers(bench, false, -1, expect);
}
}

void add_review_tests(std::map<std::string, TestBody> &registry) {
    registry["report_row_drain"] = report_row_drain;
    registry["posted_word_read"] = posted_word_read;
    registry["engine_reset_cut"] = engine_reset_cut;
}

}
