#include "mac.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <sstream>
#include <cstring>
#include <string>

#include "log.hpp"
#include "verilated.h"

namespace tb {

namespace {

constexpr double kHalfPeriodPs = 1e6 / 600.0;
constexpr Time kSampleDelay = 833;
constexpr Time kClockTimeout = 100 * kNs;
constexpr int kLockRun = 32;
// After a lost or held marker the design opens the window by its flywheel,
// 2 us after the boundary at the earliest and only once the clears of the
// link's other windows have passed ingest, about 4.6 us on a link whose four
// boundaries are aligned. Reports of the window wait until then, because the
// design rejects a report for a window that is not yet open.
constexpr Time kReportHold = 6 * kUs;

uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

// reserved payload bits of reports (50:24) and markers (61:32), in a pattern
constexpr uint64_t kReportReserved = 0x0005A5A5A5A5A5A5ull & (((uint64_t{1} << 27) - 1) << 24);
constexpr uint64_t kMarkerReserved = 0x2AAAAAAA00000000ull & (((uint64_t{1} << 30) - 1) << 32);

double unit(uint64_t x) { return static_cast<double>(mix(x) >> 11) / 9007199254740992.0; }

// seq in the beat-1 nibbles of lanes 3, 1 and 0, as the interface chapter's training payload
uint64_t training_payload(uint8_t seq) {
    return dba::kTrainingPayload ^ ((seq & 0xFull) * 0x0010110000000000ull);
}

// +NAME=a,b,c,d for the four lanes of a link, each within [low, high]
bool lane_plusarg(const std::string &name, double low, double high, std::array<double, 4> &values) {
    std::string match = Verilated::commandArgsPlusMatch(name.c_str());
    std::string prefix = "+" + name + "=";
    if (match.rfind(prefix, 0) != 0)
        return false;
    std::stringstream stream(match.substr(prefix.size()));
    std::string item;
    int lane = 0;
    while (std::getline(stream, item, ',')) {
        char *end = nullptr;
        double value = std::strtod(item.c_str(), &end);
        if (lane > 3 || item.empty() || *end != '\0' || value < low || value > high) {
            std::printf("plusarg %s: four values from %g to %g expected\n", match.c_str(), low, high);
            std::exit(2);
        }
        values[lane++] = value;
    }
    if (lane != 4) {
        std::printf("plusarg %s: four values from %g to %g expected\n", match.c_str(), low, high);
        std::exit(2);
    }
    return true;
}

uint32_t crc_of(const std::vector<uint64_t> &payloads, size_t count) {
    std::vector<uint8_t> bytes;
    bytes.reserve(count * 8);
    for (size_t k = 0; k < count; ++k)
        for (int i = 0; i < 8; ++i)
            bytes.push_back(static_cast<uint8_t>(payloads[k] >> (56 - 8 * i)));
    return dba::crc32_mpeg2(bytes.data(), bytes.size());
}

}

Mac::Mac(Kernel &kernel, const Setup &setup, int link_index)
    : transmitter(*this), receiver(*this), link(link_index), kernel_(kernel), setup_(setup) {
    const LinkSetup &own = setup.links[link];
    frame_cycles_ = static_cast<uint64_t>(std::llround(setup.frame_us * 300.0));
    status_interval_ = own.status_interval;
    random_state_ = mix(setup.seed * 31 + link);
    for (int q = 0; q < 4; ++q) {
        double offset_us = own.boundary_offset_us + own.port_offset_us[q];
        int64_t first = static_cast<int64_t>(frame_cycles_) + std::llround(offset_us * 300.0);
        next_boundary_[q] = static_cast<uint64_t>(std::max<int64_t>(first, 1));
        marker_due_[q] = -1;
        const PortSetup &port = setup.ports[4 * link + q];
        capacity_[q] = port.config.capacity;
    }
    transmitter.next = static_cast<Time>(std::llround(unit(random_state_) * 2 * kHalfPeriodPs)) + 1;

    // lanes out of place from the start, +linkM_lane_words=... and +linkM_lane_offset=...
    std::array<double, 4> values{};
    std::string name = "link" + std::to_string(link) + "_lane_words";
    if (lane_plusarg(name, -8, 8, values))
        for (int lane = 0; lane < 4; ++lane) {
            if (values[lane] != std::floor(values[lane])) {
                std::printf("plusarg %s: whole words expected\n", name.c_str());
                std::exit(2);
            }
            transmitter.lane_words[lane] = static_cast<int>(values[lane]);
        }
    if (lane_plusarg("link" + std::to_string(link) + "_lane_offset", 0, 0.999, values))
        transmitter.lane_offset = values;

    // while training, a status word every k words with k - 1 training words between,
    // +linkM_training_status=k; 256 at most keeps a status word in every 256 words
    name = "link" + std::to_string(link) + "_training_status";
    std::string match = Verilated::commandArgsPlusMatch(name.c_str());
    if (match.rfind("+" + name + "=", 0) == 0) {
        std::string text = match.substr(name.size() + 2);
        char *end = nullptr;
        long words = std::strtol(text.c_str(), &end, 10);
        if (text.empty() || *end != '\0' || words < 2 || words > 256) {
            std::printf("plusarg %s: 2 to 256 words expected\n", match.c_str());
            std::exit(2);
        }
        training_status_ = static_cast<uint32_t>(words);
    }
    read_planted();
}

void Mac::attach(uint8_t *rx_clk, uint8_t *rx_d, const uint8_t *tx_clk, const uint8_t *tx_d) {
    rx_clk_ = rx_clk;
    rx_d_ = rx_d;
    tx_clk_ = tx_clk;
    tx_d_ = tx_d;
}

Time Mac::next_boundary_estimate(int local_port) const {
    double cycle_ps = 2 * kHalfPeriodPs / (1 + transmitter.ppm_now * 1e-6);
    return kernel_.now() + static_cast<Time>((next_boundary_[local_port] - cycles_) * cycle_ps);
}

void Mac::move_boundary(int local_port, double us) {
    int64_t cycles = std::llround(us * 300.0);
    int64_t moved = static_cast<int64_t>(next_boundary_[local_port]) + cycles;
    next_boundary_[local_port] = static_cast<uint64_t>(std::max<int64_t>(moved, static_cast<int64_t>(cycles_) + 1));
}

void Mac::set_frame_us(double us) { frame_cycles_ = static_cast<uint64_t>(std::llround(us * 300.0)); }

void Mac::skip_frames(int local_port, uint32_t count) { frame_[local_port] += count; }

std::array<dba::Report, dba::kSlots> Mac::reports(int local_port, uint32_t window) const {
    auto found = sent_[local_port].find(window);
    if (found == sent_[local_port].end())
        return {};
    return found->second;
}

std::vector<uint16_t> Mac::reports_sent_order(int local_port, uint32_t window) const {
    std::vector<uint16_t> slots;
    auto found = sent_order_[local_port].find(window);
    if (found != sent_order_[local_port].end())
        for (const auto &[slot, demand] : found->second)
            slots.push_back(slot);
    return slots;
}

void Mac::forget_first_reports(int local_port, uint32_t window, size_t count) {
    auto &order = sent_order_[local_port][window];
    auto &reports = sent_[local_port][window];
    reports = {};
    for (size_t k = count; k < order.size(); ++k)
        reports[order[k].first] = dba::Report{true, order[k].second};
}

uint64_t Mac::arrivals(int local_port, int slot, uint32_t frame) const {
    const SlotSetup &setup = setup_.ports[4 * link + local_port].slots[slot];
    if (!origin_set_)
        return 0;
    int64_t index = frames_after(frame, origin_[local_port]);
    if (setup.traffic.load <= 0 || index < 0 || index < setup.traffic.quiet_until)
        return 0;
    uint64_t key = mix(setup_.seed ^ mix((uint64_t(4 * link + local_port) << 40) ^ (uint64_t(slot) << 32) ^ frame));
    if (unit(key) >= setup.traffic.burst)
        return 0;
    double mean = setup.traffic.load / std::max(setup.traffic.burst, 1e-6);
    return static_cast<uint64_t>(unit(key + 1) * 2.0 * mean);
}

// transmit side

void MacTransmitter::fire(Time now) {
    Mac &mac = mac_;
    bool rising = (bit_ & 1) == 0;
    if (rising)
        mac.cycle(now);

    if (bit_ == 0) {
        last_bit_ = 19 - 4 * mac.take_cut();
        dba::LinkWord word = mac.next_word(now);
        for (int lane = 0; lane < 4; ++lane)
            lane_bits_[lane] = dba::word_lane_bits(word, lane);
        const LinkSetup &setup = mac.setup_.links[mac.link];
        ppm_now = setup.ppm;
        if (setup.drift_ppm != 0.0)
            ppm_now += setup.drift_ppm * std::sin(2 * M_PI * static_cast<double>(now) / (setup.drift_period_us * 1e6));

        // a receiver in lock watches its forwarded clock
        if (mac.receiver.locked && now > mac.receiver.last_edge + kClockTimeout)
            mac.lose_lock("forwarded clock stopped");
    }

    // lane delays in bits; the lane with the fewest words is not delayed by words
    uint8_t bits = 0;
    for (int lane = 0; lane < 4; ++lane)
        bits |= static_cast<uint8_t>(((lane_bits_[lane] >> (19 - bit_)) & 1u) << lane);
    sent_index_ = (sent_index_ + 1) % sent_.size();
    sent_[sent_index_] = bits;
    int fewest = *std::min_element(lane_words.begin(), lane_words.end());
    uint8_t data = 0;
    for (int lane = 0; lane < 4; ++lane) {
        size_t delay = static_cast<size_t>(mac.setup_.links[mac.link].lane_skew[lane] + 20 * (lane_words[lane] - fewest));
        data |= static_cast<uint8_t>(((sent_[(sent_index_ + sent_.size() - delay) % sent_.size()] >> lane) & 1u) << lane);
    }
    uint8_t clock = rising ? 1 : 0;
    if (!output_enabled) {
        clock = 0;
        data = 0;
    }

    // lanes with an offset change after the clock edge, the others with it
    uint8_t now_lanes = 0;
    double bit_ps = kHalfPeriodPs / (1 + ppm_now * 1e-6);
    for (int lane = 0; lane < 4; ++lane) {
        if (lane_offset[lane] <= 0.0) {
            now_lanes |= static_cast<uint8_t>(1u << lane);
            continue;
        }
        uint8_t mask = static_cast<uint8_t>(1u << lane);
        uint8_t value = data & mask;
        Time when = now + static_cast<Time>(std::llround(lane_offset[lane] * bit_ps));
        mac.kernel_.at(when, [this, mask, value] {
            pins_ = static_cast<uint8_t>((pins_ & ~mask) | value);
            if (*mac_.rx_d_ != pins_) {
                *mac_.rx_d_ = pins_;
                mac_.kernel_.touch();
            }
        });
    }
    pins_ = static_cast<uint8_t>((pins_ & ~now_lanes) | (data & now_lanes));
    if (*mac.rx_clk_ != clock || *mac.rx_d_ != pins_) {
        *mac.rx_clk_ = clock;
        *mac.rx_d_ = pins_;
        mac.kernel_.touch();
    }

    bit_ = bit_ >= last_bit_ ? 0 : bit_ + 1;
    if (exact_next_ == 0.0)
        exact_next_ = static_cast<double>(now);
    exact_next_ += kHalfPeriodPs / (1 + ppm_now * 1e-6);
    next = static_cast<Time>(std::llround(exact_next_));
}

void Mac::cycle(Time now) {
    ++cycles_;
    for (int q = 0; q < 4; ++q)
        if (cycles_ >= next_boundary_[q]) {
            next_boundary_[q] += frame_cycles_;
            boundary(q, now);
        }
}

void Mac::boundary(int q, Time now) {
    uint32_t frame = started_[q] ? frame_[q] + 1 : setup_.links[link].first_frame;
    started_[q] = true;
    frame_[q] = frame;
    boundary_time_[q] = now;
    if (q == 0)
        planted_relock_notice();

    Boundary event;
    event.link = link;
    event.local_port = q;
    event.frame = frame;
    event.time = now;
    event.marker_sent = false;

    // map of this frame, or the standing static map
    PortMaps &maps = maps_[q];
    while (!maps.dynamic.empty() && maps.dynamic.begin()->first < frame)
        maps.dynamic.erase(maps.dynamic.begin());
    const ReceivedMap *applied = nullptr;
    auto found = maps.dynamic.find(frame);
    if (found != maps.dynamic.end()) {
        applied = &found->second;
        event.map_found = true;
        event.map_arrival = found->second.last_word;
        ++counters.dynamic_frames;
    } else if (maps.stands && !planted_skip_static()) {
        applied = &maps.standing;
        event.static_applied = true;
        if (maps.standing.header.frame == frame) {
            event.map_found = true;
            event.map_arrival = maps.standing.last_word;
        }
        ++counters.static_frames;
    } else {
        ++counters.empty_frames;
    }
    if (applied)
        apply(q, *applied, frame, now);
    else
        apply(q, ReceivedMap{}, frame, now);

    // marker of this boundary
    marker_due_[q] = frame;
    marker_sent_[q] = false;
    if (lost_markers_.count({q, frame}) || hold_markers_)
        hold_reports_until_[q] = now + kReportHold;

    if (on_boundary)
        on_boundary(event);

    // old windows are no longer asked for; the age is taken modulo 2^32, because
    // frame numbers wrap and the map order then no longer follows the age
    auto stale = [frame](const auto &entry) { return frames_after(frame, entry.first) > 16; };
    std::erase_if(sent_[q], stale);
    std::erase_if(sent_order_[q], stale);
}

void Mac::apply(int q, const ReceivedMap &map, uint32_t frame, Time now) {
    const PortSetup &port = setup_.ports[4 * link + q];
    std::vector<dba::Grant> reporting;
    if (map.payloads.size() >= 2) {
        for (size_t k = 1; k + 1 < map.payloads.size(); ++k) {
            dba::Grant grant = dba::unpack_grant(map.payloads[k]);
            if (grant.slot >= dba::kSlots)
                continue;
            Onu &onu = onus_[q][grant.slot];
            uint64_t served = std::min<uint64_t>(onu.queue, grant.size);
            onu.queue -= served;
            ++counters.grants_applied;
            counters.words_granted += grant.size;
            if (grant.report_request)
                reporting.push_back(grant);
        }
    }

    for (int s = 0; s < dba::kSlots; ++s)
        onus_[q][s].queue += arrivals(q, s, frame);

    int64_t index = origin_set_ ? frames_after(frame, origin_[q]) : -1;
    double frame_length = frame_ps();
    double capacity = std::max<uint32_t>(capacity_[q], 1);
    size_t offset_index = 0;
    bool offsets = offsets_port_ == q && offsets_window_ == frame;
    for (const dba::Grant &grant : reporting) {
        const Traffic &traffic = port.slots[grant.slot].traffic;
        if (traffic.silent_from >= 0 && (index < 0 || index >= traffic.silent_from))
            continue;
        double position = std::min(0.95, (grant.start + grant.size) / capacity);
        if (report_mode_ == 1)
            position = 1.0 - report_fraction_ * unit(random_state_++);
        else if (report_mode_ == 2)
            position = report_fraction_ * unit(random_state_++);
        Pending pending;
        pending.due = now + static_cast<Time>(position * frame_length);
        pending.local_port = q;
        pending.slot = grant.slot;
        pending.window = frame;
        pending.demand = static_cast<uint32_t>(std::min<uint64_t>(onus_[q][grant.slot].queue, 0xFFFFFF));
        if (offsets && offset_index < offsets_.size()) {
            pending.due = now + offsets_[offset_index++];
            pending.held = false;
        }
        pending_.push(pending);
    }
}

dba::LinkWord Mac::next_word(Time now) {
    ++counters.words_sent;
    uint8_t seq = seq_;
    seq_ = (seq_ + 1) & 0xF;
    bool corrupt = garbage_;

    dba::LinkWord word;
    bool training = !peer_locked_ || (train_on_own_loss_ && !receiver.locked);
    bool training_due = training && training_status_ > 0 && training_since_status_ + 1 >= training_status_;
    ++since_status_;
    if (since_status_ >= status_interval_ || training_due) {
        since_status_ = 0;
        training_since_status_ = 0;
        ++counters.status_sent;
        if (now < flood_until_)
            ++counters.flood_status;
        word = dba::make_word(dba::WordType::status, seq, dba::pack_status(receiver.locked && !report_unlocked_));
        corrupt |= status_errors_;
    } else if (training) {
        ++counters.training_sent;
        ++training_since_status_;
        for (int q = 0; q < 4; ++q)
            marker_due_[q] = -1;
        word = dba::make_word(dba::WordType::training, seq, training_payload(seq));
    } else {
        training_since_status_ = 0;
        int marker_port = -1;
        for (int q = 0; q < 4; ++q)
            if (marker_due_[q] >= 0 && (marker_port < 0 || marker_due_[q] < marker_due_[marker_port]))
                marker_port = q;
        if (marker_port >= 0) {
            uint32_t frame = static_cast<uint32_t>(marker_due_[marker_port]);
            marker_due_[marker_port] = -1;
            marker_sent_[marker_port] = true;
            uint64_t marker = dba::pack_marker(marker_port, frame) | (reserved_bits_ ? kMarkerReserved : 0);
            word = dba::make_word(dba::WordType::marker, seq, marker);
            if (hold_markers_) {
                ++counters.markers_held;
                word = dba::make_word(dba::WordType::idle, seq, 0);
            } else if (lost_markers_.count({marker_port, frame})) {
                corrupt = true;
                ++counters.markers_lost;
            } else {
                ++counters.markers_sent;
                if (on_marker)
                    on_marker(link, marker_port, frame);
            }
            if (repeat_after_markers_) {
                repeat_left_ = repeat_words_;
                repeat_index_ = 0;
            }
            return corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
        }

        // test words, then a flood of reports
        if (!raw_.empty()) {
            RawWord raw = raw_.front();
            raw_.pop_front();
            ++counters.raw_sent;
            seq = static_cast<uint8_t>((seq + raw.seq_jump) & 0xF);
            seq_ = (seq + 1) & 0xF;
            word = dba::make_word(static_cast<dba::WordType>(raw.type & 0xF), seq, raw.payload);
            return raw.bad_crc || corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
        }
        if (now < flood_until_) {
            ++counters.flood_sent;
            uint32_t span = dba::kSlots - flood_first_slot_;
            auto slot = static_cast<uint16_t>(flood_first_slot_ + flood_index_++ % span);
            uint64_t payload = dba::pack_report(static_cast<uint8_t>(flood_port_), frame_[flood_port_] & 3, slot, 1);
            word = dba::make_word(dba::WordType::report, seq, payload);
            return corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
        }

        // the repeated report of one slot, from its queue as any report
        if (repeat_left_ > 0) {
            --repeat_left_;
            int q = repeat_port_;
            uint32_t window = frame_[q];
            if (repeat_index_++ % repeat_every_ == 0 && marker_sent_[q] && now >= hold_reports_until_[q] &&
                !muted_.count({q, window})) {
                auto demand = static_cast<uint32_t>(std::min<uint64_t>(onus_[q][repeat_slot_].queue, 0xFFFFFF));
                word = dba::make_word(dba::WordType::report, seq, dba::pack_report(q, window & 3, repeat_slot_, demand));
                ++counters.repeats_sent;
                if (corrupt) {
                    ++counters.reports_corrupted;
                } else {
                    ++counters.reports_sent;
                    sent_[q][window][repeat_slot_] = dba::Report{true, demand};
                    sent_order_[q][window].emplace_back(repeat_slot_, demand);
                    if (on_report && planted_ != Planted::untimed_reports)
                        on_report(q, window, repeat_slot_, demand, now);
                }
                return corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
            }
        }

        // earliest due report that may still go out
        while (!pending_.empty() && pending_.top().due <= now) {
            Pending report = pending_.top();
            pending_.pop();
            int q = report.local_port;
            if (report.window != frame_[q] || !marker_sent_[q] || muted_.count({q, report.window})) {
                ++counters.reports_dropped;
                continue;
            }
            if (planted_drop_report(q)) {
                ++counters.reports_dropped;
                continue;
            }
            if (report.held && now < hold_reports_until_[q]) {
                report.due = hold_reports_until_[q];
                pending_.push(report);
                continue;
            }
            uint64_t payload = dba::pack_report(q, report.window & 3, report.slot, report.demand) |
                               (reserved_bits_ ? kReportReserved : 0);
            word = dba::make_word(dba::WordType::report, seq, payload);

            // an injected error stays below the loss threshold of 8 in 256 words
            while (!injected_errors_.empty() && injected_errors_.front() + 256 <= counters.words_sent)
                injected_errors_.pop_front();
            if (!corrupt && report_error_rate_ > 0 && injected_errors_.size() < 3 &&
                unit(random_state_++) < report_error_rate_) {
                corrupt = true;
                injected_errors_.push_back(counters.words_sent);
            }
            if (corrupt) {
                ++counters.reports_corrupted;
            } else {
                ++counters.reports_sent;
                sent_[q][report.window][report.slot] = dba::Report{true, report.demand};
                sent_order_[q][report.window].emplace_back(report.slot, report.demand);
                if (on_report && planted_ != Planted::untimed_reports)
                    on_report(q, report.window, report.slot, report.demand, now);
            }
            return corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
        }
        word = dba::make_word(dba::WordType::idle, seq, idle_payload_);
    }
    return corrupt ? dba::LinkWord{word.hi, word.lo ^ 0x100} : word;
}

// receive side

void MacReceiver::observe(Time now) {
    uint8_t clock = *mac_.tx_clk_;
    uint8_t data = *mac_.tx_d_;
    if (clock != last_clock_) {
        last_clock_ = clock;
        last_edge = now;
        next = now + kSampleDelay;
    }
    // data must change with the forwarded clock, never between its edges
    if (data != last_data_) {
        last_data_ = data;
        Time offset = now - last_edge;
        if (offset > 150 && offset < 1500)
            ++misaligned_edges;
    }
}

void MacReceiver::fire(Time now) {
    next = kNever;
    uint8_t data = *mac_.tx_d_;
    for (int lane = 0; lane < 4; ++lane)
        shift_[lane] = ((shift_[lane] << 1) | ((data >> lane) & 1u)) & 0xFFFFFu;
    ++bits_;
    if (!locked)
        search();
    else if ((bits_ - phase_) % 20 == 0)
        word(now);
}

void MacReceiver::search() {
    if (mac_.receive_errors_)
        return;
    if (((shift_[3] >> 16) & 0xFu) != static_cast<unsigned>(dba::WordType::training))
        return;
    dba::LinkWord candidate = dba::lanes_word(shift_);
    if (dba::word_type(candidate) != dba::WordType::training ||
        dba::word_payload(candidate) != training_payload(dba::word_seq(candidate)) || !dba::word_crc_ok(candidate))
        return;
    if (good_run_ > 0 && dba::word_seq(candidate) != ((search_seq_ + 1) & 0xF))
        good_run_ = 0;
    search_seq_ = dba::word_seq(candidate);
    good_run_ = (good_run_ > 0 && bits_ - good_at_ == 20) ? good_run_ + 1 : 1;
    good_at_ = bits_;
    if (good_run_ >= kLockRun) {
        locked = true;
        phase_ = bits_ % 20;
        expected_seq_ = (dba::word_seq(candidate) + 1) & 0xF;
        crc_failures_.clear();
        mac_.since_peer_status_ = 0;
        Log::get().info("link %d MAC receiver locked", mac_.link);
        if (mac_.on_own_lock)
            mac_.on_own_lock(mac_.link, true);
    }
}

void MacReceiver::word(Time now) {
    dba::LinkWord received = dba::lanes_word(shift_);
    ++words_;
    ++mac_.counters.words_received;
    if (mac_.receive_errors_ || !dba::word_crc_ok(received)) {
        ++mac_.counters.crc_errors;
        crc_failures_.push_back(words_);
        while (!crc_failures_.empty() && crc_failures_.front() + 256 <= words_)
            crc_failures_.pop_front();
        expected_seq_ = (expected_seq_ + 1) & 0xF;
        if (mac_.on_link_error)
            mac_.on_link_error(mac_.link, "word with a bad CRC-8");
        if (crc_failures_.size() >= 8)
            mac_.lose_lock("8 CRC errors in 256 words");
        return;
    }
    uint8_t seq = dba::word_seq(received);
    if (seq != expected_seq_) {
        if (mac_.on_link_error)
            mac_.on_link_error(mac_.link, "word out of sequence");
        mac_.lose_lock("sequence error");
        return;
    }
    expected_seq_ = (seq + 1) & 0xF;
    mac_.received(received, now);
}

void Mac::lose_lock(const char *why) {
    if (!receiver.locked)
        return;
    receiver.locked = false;
    receiver.good_run_ = 0;
    if (assembling_) {
        ++counters.maps_dropped;
        if (on_cut)
            on_cut(building_);
    }
    assembling_ = false;
    Log::get().info("link %d MAC receiver lost lock: %s", link, why);
    if (on_own_lock)
        on_own_lock(link, false);
}

void Mac::received(const dba::LinkWord &word, Time now) {
    uint64_t payload = dba::word_payload(word);
    auto fault = [&](const char *what) {
        if (on_link_error)
            on_link_error(link, what);
    };

    // a status word at least once in every 256 words
    if (dba::word_type(word) == dba::WordType::status) {
        since_peer_status_ = 0;
    } else if (++since_peer_status_ == 256) {
        fault("256 words without a status word");
    }
    counters.status_gap_max = std::max(counters.status_gap_max, since_peer_status_);

    switch (dba::word_type(word)) {
    case dba::WordType::idle:
        break;
    case dba::WordType::training:
        ++counters.training_received;
        if (payload != training_payload(dba::word_seq(word)))
            fault("training word with a payload other than that of its seq");
        if (assembling_) {
            fault("training word inside a map");
            ++counters.maps_dropped;
            assembling_ = false;
        }
        break;
    case dba::WordType::status: {
        bool locked = dba::status_rx_locked(payload);
        if ((payload >> 1) != 0)
            fault("status word with reserved bits set");
        if (locked != peer_locked_) {
            peer_locked_ = locked;
            track_peer(locked);
            Log::get().info("link %d peer receiver %s", link, locked ? "locked" : "not locked");
            if (on_peer_lock && !planted_hold_relock(locked))
                on_peer_lock(link, locked);
        }
        break;
    }
    case dba::WordType::map_header:
        if (assembling_) {
            if (cut_expected_)
                Log::get().info("link %d: map of port %d cut by a reset, dropped", link, 4 * link + building_.header.port);
            else
                fault("map header inside a map");
            ++counters.maps_dropped;
        }
        assembling_ = true;
        building_ = ReceivedMap{};
        building_.link = link;
        building_.header = dba::unpack_map_header(payload);
        building_.local_port = building_.header.port;
        building_.payloads.push_back(payload);
        building_.first_word = now;
        if (on_header)
            on_header(link, building_.header);
        if (((payload >> 32) & 0xFFF) != 0)
            fault("map header with reserved bits set");
        break;
    case dba::WordType::grant:
        if (!assembling_) {
            fault("grant record outside a map");
            break;
        }
        if (((payload >> 32) & 0x1F) != 0)
            fault("grant record with reserved bits set");
        building_.payloads.push_back(payload);
        break;
    case dba::WordType::map_trailer: {
        if (!assembling_) {
            fault("map trailer outside a map");
            break;
        }
        assembling_ = false;
        cut_expected_ = false;
        dba::MapTrailer trailer = dba::unpack_map_trailer(payload);
        size_t records = building_.payloads.size() - 1;
        uint32_t crc = crc_of(building_.payloads, building_.payloads.size());
        building_.payloads.push_back(payload);
        building_.last_word = now;
        if (trailer.port != building_.header.port || trailer.count != records || trailer.crc != crc ||
            ((payload >> 42) & 0xFFFFF) != 0) {
            Log::get().error("link %d port %d frame %u: map trailer port %u count %u crc %08x, received "
                             "port %u, %zu records, crc %08x",
                             link, 4 * link + building_.header.port, building_.header.frame, trailer.port,
                             trailer.count, trailer.crc, building_.header.port, records, crc);
            ++counters.maps_dropped;
            break;
        }
        if (planted_drop_static(building_)) {
            ++counters.maps_dropped;
            break;
        }
        ++counters.maps_received;
        PortMaps &maps = maps_[building_.local_port];
        if (building_.header.mode == static_cast<uint8_t>(dba::Mode::dynamic)) {
            maps.dynamic[building_.header.frame] = building_;
            maps.stands = false;
        } else {
            maps.standing = building_;
            maps.stands = true;
        }
        if (on_map)
            on_map(building_);
        break;
    }
    default:
        fault("word of a type the MAC does not receive");
        break;
    }
}

// planted faults

void Mac::read_planted() {
    std::string chosen = Verilated::threadContextp()->commandArgsPlusMatch("mac_fault=");
    if (chosen.empty())
        return;
    chosen.erase(0, std::strlen("+mac_fault="));
    static const std::map<std::string, Planted> names = {
        {"skip_static", Planted::skip_static},   {"late_relock", Planted::late_relock},
        {"drop_static", Planted::drop_static},   {"drop_report", Planted::drop_report},
        {"untimed_reports", Planted::untimed_reports},
    };
    auto found = names.find(chosen);
    if (found == names.end()) {
        std::printf("+mac_fault=%s names no planted fault\n", chosen.c_str());
        std::exit(2);
    }
    planted_ = found->second;
    Log::get().note("link %d MAC: planted fault %s", link, chosen.c_str());
}

// the peer's loss counts only after it was once locked
void Mac::track_peer(bool locked) {
    if (!locked) {
        peer_lost_ = peer_seen_locked_;
        return;
    }
    if (peer_lost_) {
        peer_relocked_ = true;
        peer_relock_frame_ = frame_[0];
    }
    peer_lost_ = false;
    peer_seen_locked_ = true;
}

// the standing static map left out at one boundary while the peer is out of lock
bool Mac::planted_skip_static() {
    if (planted_ != Planted::skip_static || planted_done_ || !peer_lost_)
        return false;
    planted_done_ = true;
    Log::get().info("link %d MAC: planted fault, no static map applied at this boundary", link);
    return true;
}

// local port 0's second static map after loss dropped on arrival while the peer is out of lock
bool Mac::planted_drop_static(const ReceivedMap &map) {
    if (planted_ != Planted::drop_static || planted_done_ || !peer_lost_ || map.local_port != 0 ||
        map.header.mode != static_cast<uint8_t>(dba::Mode::static_loss) || ++planted_statics_ < 2)
        return false;
    planted_done_ = true;
    Log::get().info("link %d MAC: planted fault, static map of frame %u dropped", link, map.header.frame);
    return true;
}

// One report dropped four frames after the peer's relock. The ports rejoin three frames
// after it, so the report falls outside the loss.
bool Mac::planted_drop_report(int local_port) {
    if (planted_ != Planted::drop_report || planted_done_ || !peer_relocked_ ||
        frames_after(frame_[local_port], peer_relock_frame_) < 4)
        return false;
    planted_done_ = true;
    Log::get().info("link %d MAC: planted fault, a report of window %u dropped", link, frame_[local_port]);
    return true;
}

// the peer's relock told to the listeners four frames late
bool Mac::planted_hold_relock(bool locked) {
    if (planted_ != Planted::late_relock || planted_done_ || !locked || !peer_relocked_)
        return false;
    planted_done_ = true;
    relock_notice_held_ = true;
    return true;
}

void Mac::planted_relock_notice() {
    if (!relock_notice_held_ || frames_after(frame_[0], peer_relock_frame_) < 4)
        return;
    relock_notice_held_ = false;
    Log::get().info("link %d MAC: planted fault, peer relock told now", link);
    if (on_peer_lock && peer_locked_)
        on_peer_lock(link, true);
}

}
