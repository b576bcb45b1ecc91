#include "scoreboard.hpp"

#include <algorithm>
#include <cstring>
#include <cinttypes>
#include <fstream>
#include <sstream>

#include "log.hpp"
#include "registers.hpp"

namespace tb {

namespace {

std::string describe(uint64_t payload) {
    dba::Grant grant = dba::unpack_grant(payload);
    char text[160];
    std::snprintf(text, sizeof text, "%016" PRIx64 " (alloc %u slot %u start %u size %u rr %d poll %d profile %u)",
                  payload, grant.alloc_id, grant.slot, grant.start, grant.size, grant.report_request, grant.poll,
                  grant.burst_profile);
    return text;
}

}

Scoreboard::Scoreboard(Kernel &kernel, const Setup &setup, std::array<Mac *, dba::kLinks> macs)
    : kernel_(kernel), setup_(setup), macs_(macs) {
    for (int port = 0; port < dba::kPorts; ++port)
        lead_cycles_[port] = setup.ports[port].lead_cycles;
}

uint64_t Scoreboard::maps_checked() const {
    uint64_t total = 0;
    for (const PortTrack &track : ports_)
        total += track.maps;
    return total;
}

bool Scoreboard::disturbed(int link) const {
    Time now = kernel_.now();
    return engine_in_reset_ || now < engine_settled_ || now < links_[link].disturbed_until ||
           links_[link].transmitter_in_reset;
}

void Scoreboard::disturb(int link, Time duration) {
    links_[link].disturbed_until = std::max(links_[link].disturbed_until, kernel_.now() + duration);
}

// batches of posted writes

// a batch with an entry of another port is rejected and advances no generation
void Scoreboard::committed(int port, const std::vector<PostedEntry> &batch) {
    for (const PostedEntry &entry : batch) {
        int owner = entry.is_register ? entry.port : static_cast<int>((entry.table_address & 0x1FFF) / dba::kSlots);
        if (owner != port) {
            Log::get().info("batch for port %d holds an entry of port %d and must be rejected", port, owner);
            return;
        }
    }
    ports_[port].batches.push_back(batch);
}

void Scoreboard::preload(const Setup &setup) {
    for (int port = 0; port < dba::kPorts; ++port)
        for (int s = 0; s < dba::kSlots; ++s) {
            const SlotSetup &slot = setup.ports[port].slots[s];
            if (!slot.id.valid)
                continue;
            ports_[port].state.id[s] = dba::unpack_id(dba::pack_id(slot.id));
            ports_[port].state.sla[s] = dba::unpack_sla(dba::pack_sla(slot.sla));
        }
}

void Scoreboard::apply_entry(PortTrack &track, const PostedEntry &entry, dba::PortConfig &config) {
    if (entry.is_register) {
        switch (entry.offset) {
        case reg::kSlotsInUse:
            config.n = static_cast<uint16_t>(std::clamp<uint32_t>(entry.value, 1, dba::kSlots));
            break;
        // a value above a field's range sets its largest value
        case reg::kCapacity:
            config.capacity = static_cast<uint16_t>(std::min<uint32_t>(entry.value, 0xFFFF));
            break;
        case reg::kBurstOverhead:
            config.overhead = static_cast<uint8_t>(std::min<uint32_t>(entry.value, 0xFF));
            break;
        case reg::kModeControl:
            config.static_mode = entry.value & 1;
            config.poll_interval = static_cast<uint8_t>(entry.value >> 8);
            config.poll_words = static_cast<uint8_t>(entry.value >> 16);
            break;
        default:
            break;
        }
        return;
    }
    uint32_t table = (entry.table_address >> 16) & 3;
    uint32_t slot = (entry.table_address & 0x1FFF) % dba::kSlots;
    if (table == reg::kTableId)
        track.state.id[slot] = dba::unpack_id(static_cast<uint32_t>(entry.data));
    else if (table == reg::kTableSla)
        track.state.sla[slot] = dba::unpack_sla(entry.data);
}

void Scoreboard::apply_batches(PortTrack &track, size_t count) {
    while (track.applied < count && track.applied < track.batches.size()) {
        const std::vector<PostedEntry> &batch = track.batches[track.applied++];
        dba::PortConfig config = track.state.config;
        for (const PostedEntry &entry : batch) {
            apply_entry(track, entry, config);
        }
        dba::apply_config(track.state, config);
    }
}

// model computation of one frame

dba::MapResult Scoreboard::compute(int port, uint32_t frame, dba::Mode mode) {
    std::array<dba::Report, dba::kSlots> reports{};
    if (mode == dba::Mode::dynamic)
        reports = macs_[port / 4]->reports(port % 4, frame - 2);
    dba::PortState &state = ports_[port].state;

    // slots read with an uncorrectable word are invalid for this computation alone
    std::vector<int> unreadable;
    for (int s = 0; s < dba::kSlots; ++s)
        if (unreadable_.count({port, frame, s}) && state.id[s].valid) {
            unreadable.push_back(s);
            state.id[s].valid = false;
        }
    if (on_compute)
        on_compute(port, frame, mode, state, reports);
    dba::MapResult result = dba::compute_port(state, reports, mode);
    for (int s : unreadable)
        state.id[s].valid = true;
    return result;
}

// A computation whose map the MAC missed was static after loss if its window closed after
// the link was lost and opened before the port's first marker after relock.
dba::Mode Scoreboard::missed_mode(int port, uint32_t frame) const {
    const PortTrack &track = ports_[port];
    const LinkTrack &own = links_[port / 4];
    auto closed = track.boundary_time.find(frame - 1);
    bool after_loss = own.ever_lost && closed != track.boundary_time.end() && closed->second > own.loss_start + kUs;
    bool before_rejoin = !track.has_rejoin_marker || frames_after(frame - 2, track.rejoin_marker) < 0;
    if (after_loss && before_rejoin && !track.state.config.static_mode)
        return dba::Mode::static_loss;
    return static_cast<dba::Mode>(track.last_mode);
}

void Scoreboard::map_received(const ReceivedMap &map) {
    int link = map.link;
    int q = map.local_port;
    int port = 4 * link + q;
    PortTrack &track = ports_[port];
    const dba::MapHeader &header = map.header;
    Log &log = Log::get();

    if (trace_)
        log.info("port %d map of frame %u mode %u generation %u, %zu records, words from %.3f to %.3f us", port,
                 header.frame, header.mode, header.generation, map.payloads.size() - 2, map.first_word / 1e6,
                 map.last_word / 1e6);
    if (header.mode > 2) {
        log.error("port %d frame %u: map header mode %u is not defined", port, header.frame, header.mode);
        return;
    }
    if (track.have_last && frames_after(header.frame, track.last_frame) <= 0) {
        log.error("port %d: map of frame %u arrived after the map of frame %u", port, header.frame, track.last_frame);
        return;
    }

    // a map after its own boundary is late
    Mac &mac = *macs_[link];
    auto excused = track.excused.find(header.frame);
    if (excused != track.excused.end()) {
        excused->second.arrived = true;
        excused->second.arrival = kernel_.now();
    } else if (frames_after(header.frame, mac.current_frame(q)) <= 0 && !disturbed(link) &&
               kernel_.now() >= deadlines_from_) {
        log.error("port %d frame %u: map completed at the MAC after the boundary of its frame", port, header.frame);
    }

    // frames computed by the design whose maps never reached the MAC, with their modes
    std::vector<std::pair<uint32_t, dba::Mode>> missed;
    int transitions = track.transitions;
    int mode_before = track.last_mode;
    if (track.have_last && frames_after(header.frame, track.last_frame) > 1)
        for (uint32_t frame = track.last_frame + 1; frame != header.frame; ++frame) {
            if (track.dropped.count(frame))
                continue;
            dba::Mode mode = missed_mode(port, frame);
            transitions += static_cast<int>(mode) != mode_before ? 1 : 0;
            mode_before = static_cast<int>(mode);
            missed.emplace_back(frame, mode);
        }

    // generation: applied batches plus every change of mode between dispatches,
    // static by host included
    transitions += mode_before != header.mode ? 1 : 0;
    int64_t batches = static_cast<int64_t>(header.generation) - transitions;
    if (batches < static_cast<int64_t>(track.applied) || batches > static_cast<int64_t>(track.batches.size())) {
        log.error("port %d frame %u: generation %u does not fit %zu applied and %zu committed batches with %d "
                  "mode changes",
                  port, header.frame, header.generation, track.applied, track.batches.size(), transitions);
        batches = std::clamp<int64_t>(batches, track.applied, track.batches.size());
    }

    for (const auto &[frame, mode] : missed) {
        compute(port, frame, mode);
        ++track.gaps;
    }
    if (!missed.empty())
        log.info("port %d: frames %u to %u computed without a map at the MAC, %zu of them dropped windows", port,
                 track.last_frame + 1, header.frame - 1,
                 static_cast<size_t>(header.frame - 1 - track.last_frame) - missed.size());
    apply_batches(track, static_cast<size_t>(batches));
    track.transitions = transitions;

    // mode checks
    LinkTrack &own = links_[link];
    if (header.mode == 1 && !track.state.config.static_mode)
        log.error("port %d frame %u: static map by host while MODE_CONTROL static is 0", port, header.frame);
    if (header.mode == 0 && track.state.config.static_mode)
        log.error("port %d frame %u: dynamic map while MODE_CONTROL static is 1", port, header.frame);
    if (header.mode == 2 && !own.loss_active &&
        !(track.static_allowed && frames_after(header.frame, track.static_allowed_until) <= 0))
        log.error("port %d frame %u: static map after loss, but link %d did not lose lock", port, header.frame, link);
    if (header.mode == 0) {
        auto closed = track.boundary_time.find(header.frame - 1);
        if (own.loss_active && closed != track.boundary_time.end() && closed->second > own.loss_start + kUs)
            log.error("port %d frame %u: dynamic map from window %u, which closed after link %d was lost", port,
                      header.frame, header.frame - 2, link);
        if (!track.has_first_marker || frames_after(header.frame - 2, track.first_marker) < 0)
            log.error("port %d frame %u: dynamic map from window %u, which opened before the first marker after "
                      "reset",
                      port, header.frame, header.frame - 2);
    }

    // the first map after relock that is not static after loss
    if (header.mode != 2 && track.awaiting_rejoin) {
        if (!track.has_rejoin_marker || frames_after(header.frame - 2, track.rejoin_marker) < 0) {
            log.error("port %d frame %u: map from window %u, which opened before the first marker after relock", port,
                      header.frame, header.frame - 2);
        } else {
            if (header.frame != track.rejoin_marker + 2)
                log.error("port %d: first map after relock that is not static after loss is frame %u, the first "
                          "marker after relock was frame %u",
                          port, header.frame, track.rejoin_marker);
            if (frames_after(header.frame, track.relock_frame) > 10)
                log.error("port %d: rejoined at frame %u, more than ten frames after relock in frame %u", port,
                          header.frame, track.relock_frame);
            log.info("port %d rejoined with frame %u, relock in frame %u", port, header.frame, track.relock_frame);
        }
        track.awaiting_rejoin = false;
        track.static_allowed = true;
        track.static_allowed_until = header.frame - 1;
    }

    // every map ends inside the frame
    const dba::PortConfig &config = track.state.config;
    for (size_t k = 1; k + 1 < map.payloads.size(); ++k) {
        dba::Grant grant = dba::unpack_grant(map.payloads[k]);
        if (uint32_t{grant.start} + grant.size > config.capacity)
            log.error("port %d frame %u slot %u: grant ends at word %u, after the capacity %u", port, header.frame,
                      grant.slot, grant.start + grant.size, config.capacity);
    }

    // grants against the model
    dba::Mode mode = static_cast<dba::Mode>(header.mode);
    dba::MapResult result = compute(port, header.frame, mode);
    std::vector<uint64_t> expected = dba::map_payloads(static_cast<uint8_t>(q), mode, header.generation,
                                                       header.frame, result);
    const std::vector<uint64_t> &got = map.payloads;
    size_t expected_records = expected.size() - 2;
    size_t got_records = got.size() - 2;
    size_t common = std::min(expected_records, got_records);
    for (size_t k = 1; k <= common; ++k)
        if (expected[k] != got[k])
            log.error("port %d frame %u record %zu slot %u: expected %s, got %s", port, header.frame, k - 1,
                      dba::unpack_grant(expected[k]).slot, describe(expected[k]).c_str(), describe(got[k]).c_str());
    for (size_t k = common + 1; k <= expected_records; ++k)
        log.error("port %d frame %u record %zu slot %u: expected %s, missing", port, header.frame, k - 1,
                  dba::unpack_grant(expected[k]).slot, describe(expected[k]).c_str());
    for (size_t k = common + 1; k <= got_records; ++k)
        log.error("port %d frame %u record %zu slot %u: unexpected %s", port, header.frame, k - 1,
                  dba::unpack_grant(got[k]).slot, describe(got[k]).c_str());
    if (expected.back() != got.back()) {
        dba::MapTrailer want = dba::unpack_map_trailer(expected.back());
        dba::MapTrailer have = dba::unpack_map_trailer(got.back());
        log.error("port %d frame %u: trailer count %u crc %08x expected, got count %u crc %08x", port, header.frame,
                  want.count, want.crc, have.count, have.crc);
    }

    // surplus may go idle only while no reported demand is left unmet
    if (mode == dba::Mode::dynamic && result.idle > config.overhead) {
        std::array<dba::Report, dba::kSlots> reports = macs_[link]->reports(q, header.frame - 2);
        std::array<uint32_t, dba::kSlots> granted{};
        for (const dba::Grant &grant : result.grants)
            granted[grant.slot] = grant.size;
        for (int s = 0; s < config.n; ++s) {
            const dba::SlaWord &sla = track.state.sla[s];
            if (!track.state.id[s].valid || !reports[s].present || unreadable_.count({port, header.frame, s}))
                continue;
            uint32_t wanted = std::min<uint32_t>(reports[s].demand, (sla.m & 0x3FFFF) >> 2);
            if (granted[s] < wanted)
                log.error("port %d frame %u slot %u: %u words idle while the slot got %u of %u words", port,
                          header.frame, s, result.idle, granted[s], wanted);
        }
    }

    track.have_last = true;
    track.last_frame = header.frame;
    track.last_mode = header.mode;
    ++track.maps;
    ++track.epoch_maps;
    track.records += got_records;
    if (on_checked)
        on_checked(port, header.frame, got);

    if (digest_) {
        std::fprintf(digest_, "%d %u", port, header.frame);
        for (uint64_t payload : got)
            std::fprintf(digest_, " %016" PRIx64, payload);
        std::fprintf(digest_, "\n");
    }
    if (reference_loaded_ && ((reference_mask_ >> port) & 1)) {
        auto found = reference_.find({port, header.frame});
        if (found != reference_.end()) {
            ++reference_compared_;
            if (found->second != got)
                log.error("port %d frame %u: map differs from the reference run", port, header.frame);
        }
    }
}

void Scoreboard::boundary(const Boundary &event) {
    int port = 4 * event.link + event.local_port;
    PortTrack &track = ports_[port];
    Log &log = Log::get();
    track.boundary_time[event.frame] = event.time;
    while (track.boundary_time.size() > 16)
        track.boundary_time.erase(track.boundary_time.begin());

    double lead_ps = lead_cycles_[port] * 1e6 / 90.0;
    auto excused_frame = track.excused.find(event.frame);
    if (excused_frame != track.excused.end() && !event.map_found) {
        excused_frame->second.empty_at_boundary = true;
    } else if (event.map_found) {
        double slack = static_cast<double>(event.time) - lead_ps - static_cast<double>(event.map_arrival);
        bool excused = event.time < deadlines_from_;
        if (slack < 0 && !excused && track.late_allowed)
            ++track.late;
        else if (slack < 0 && !excused)
            log.error("port %d frame %u: last map word %.3f us after the deadline", port, event.frame, -slack / 1e6);
        if (!excused) {
            track.slack_min = std::min(track.slack_min, slack);
            track.slack_sum += slack;
            ++track.slack_count;
        }
        if (slack_file_)
            std::fprintf(slack_file_, "%d %u %.3f %.3f\n", port, event.frame, static_cast<double>(event.time) / 1e6,
                         slack / 1e6);
    } else if (track.epoch_maps >= 2 && !disturbed(event.link) && event.time >= deadlines_from_) {
        log.error("port %d frame %u: no map of this frame before its boundary", port, event.frame);
    }

    if (track.awaiting_rejoin) {
        bool late_for_spec = track.has_rejoin_marker && frames_after(event.frame, track.rejoin_marker) >= 2;
        if (frames_after(event.frame, track.relock_frame) > 10 || late_for_spec) {
            log.error("port %d: still static after loss in frame %u, relock in frame %u, first marker after relock %u", port,
                      event.frame, track.relock_frame, track.rejoin_marker);
            track.awaiting_rejoin = false;
        }
    }
}

void Scoreboard::marker(int link, int local_port, uint32_t frame) {
    PortTrack &track = ports_[4 * link + local_port];
    if (engine_in_reset_)
        return;
    if (!track.has_first_marker) {
        track.has_first_marker = true;
        track.first_marker = frame;
    }
    if (track.awaiting_rejoin && !track.has_rejoin_marker && !links_[link].loss_active) {
        track.has_rejoin_marker = true;
        track.rejoin_marker = frame;
    }
}

// a map fragment is never excused, because it would be a word from before a reset
void Scoreboard::link_error(int link, const char *what) {
    bool fragment = std::strstr(what, "outside a map") || std::strstr(what, "type the MAC");
    if (disturbed(link) && !fragment)
        Log::get().info("link %d toward the MAC: %s, during a reset", link, what);
    else
        Log::get().error("link %d toward the MAC: %s", link, what);
}

void Scoreboard::own_lock(int link, bool locked) {
    if (!locked && !disturbed(link))
        Log::get().error("link %d: MAC receiver lost lock on the design's lanes", link);
}

void Scoreboard::peer_lock(int link, bool locked) {
    LinkTrack &own = links_[link];
    if (!locked) {
        if (own.ever_locked && !own.loss_expected)
            Log::get().error("link %d: the design's receiver lost lock without a cause", link);
        if (!own.loss_active) {
            own.loss_active = true;
            own.ever_lost = true;
            own.loss_start = kernel_.now();
        }
        return;
    }
    if (!own.ever_locked) {
        own.ever_locked = true;
        return;
    }
    if (own.loss_active) {
        own.loss_active = false;
        own.loss_expected = false;
        for (int q = 0; q < 4; ++q) {
            PortTrack &track = ports_[4 * link + q];
            track.awaiting_rejoin = true;
            track.relock_frame = macs_[link]->current_frame(q);
            track.has_rejoin_marker = false;
            track.static_allowed = true;
            track.static_allowed_until = track.relock_frame + 10;
        }
        Log::get().info("link %d relocked", link);
    }
}

// events from the tests

void Scoreboard::loss_begin(int link) {
    LinkTrack &own = links_[link];
    own.loss_expected = true;
    own.ever_lost = true;
    if (!own.loss_active) {
        own.loss_active = true;
        own.loss_start = kernel_.now();
    }
}

void Scoreboard::engine_reset_begin() {
    engine_in_reset_ = true;
    deadlines_from_ = kNever;
    for (Mac *mac : macs_)
        mac->expect_cut();
    for (int port = 0; port < dba::kPorts; ++port) {
        PortTrack &track = ports_[port];
        if (track.applied < track.batches.size())
            Log::get().info("port %d: %zu committed batches taken as applied before the reset", port,
                            track.batches.size() - track.applied);
        apply_batches(track, track.batches.size());
        dba::apply_config(track.state, dba::PortConfig{});
        track.state.rotating_start = 0;
        track.batches.clear();
        track.applied = 0;
        track.transitions = 0;
        track.last_mode = 0;
        track.have_last = false;
        track.has_first_marker = false;
        track.epoch_maps = 0;
        track.awaiting_rejoin = false;
        track.static_allowed = false;
    }
}

void Scoreboard::engine_reset_end() {
    engine_in_reset_ = false;
    engine_settled_ = kernel_.now() + static_cast<Time>(3 * setup_.frame_us * kUs);
}

void Scoreboard::transmitter_reset(int link, bool asserted) {
    links_[link].transmitter_in_reset = asserted;
    if (!asserted)
        disturb(link, static_cast<Time>(3 * setup_.frame_us * kUs));
}

// reference run

void Scoreboard::write_digest(const std::string &path) {
    digest_ = std::fopen(path.c_str(), "w");
    if (!digest_)
        Log::get().error("cannot write %s", path.c_str());
}

void Scoreboard::compare_digest(const std::string &path, uint32_t port_mask) {
    std::ifstream file(path);
    if (!file) {
        Log::get().error("cannot read the reference run %s", path.c_str());
        return;
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream fields(line);
        int port;
        uint32_t frame;
        fields >> port >> frame;
        std::vector<uint64_t> payloads;
        std::string hex;
        while (fields >> hex)
            payloads.push_back(std::stoull(hex, nullptr, 16));
        reference_[{port, frame}] = payloads;
    }
    reference_mask_ = port_mask;
    reference_loaded_ = true;
}

void Scoreboard::finish() {
    Log &log = Log::get();
    for (Mac *mac : macs_)
        if (mac->receiver.misaligned_edges)
            log.error("link %d: %" PRIu64 " data changes between forwarded clock edges, the lanes must be "
                      "edge-aligned",
                      mac->link, mac->receiver.misaligned_edges);
    for (int port = 0; port < dba::kPorts; ++port)
        if (ports_[port].awaiting_rejoin)
            log.error("port %d: relock in frame %u but no dynamic map by the end of the run", port,
                      ports_[port].relock_frame);
    if (maps_checked() == 0)
        log.error("no map was checked");
    if (reference_loaded_ && reference_compared_ == 0)
        log.error("no map was compared with the reference run");
    if (reference_loaded_)
        log.note("%" PRIu64 " maps compared with the reference run", reference_compared_);
    if (digest_)
        std::fclose(digest_);
    digest_ = nullptr;
}

void Scoreboard::summary() const {
    std::printf("port  maps  records  gaps  slack min us  slack mean us\n");
    for (int port = 0; port < dba::kPorts; ++port) {
        const PortTrack &track = ports_[port];
        if (track.slack_count)
            std::printf("%4d %5" PRIu64 " %8" PRIu64 " %5" PRIu64 " %13.3f %14.3f\n", port, track.maps, track.records,
                        track.gaps, track.slack_min / 1e6, track.slack_sum / track.slack_count / 1e6);
        else
            std::printf("%4d %5" PRIu64 " %8" PRIu64 " %5" PRIu64 " %13s %14s\n", port, track.maps, track.records,
                        track.gaps, "-", "-");
    }
}

}
