#pragma once

#include <algorithm>
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <queue>
#include <set>
#include <utility>
#include <vector>

#include "dba_model.hpp"
#include "kernel.hpp"
#include "setup.hpp"

namespace tb {

// frame numbers wrap, so they are compared by difference
inline int32_t frames_after(uint32_t later, uint32_t earlier) { return static_cast<int32_t>(later - earlier); }

// a complete map as the MAC received it
struct ReceivedMap {
    int link = 0;
    int local_port = 0;
    dba::MapHeader header;
    std::vector<uint64_t> payloads;   // header, records, trailer
    Time first_word = 0;
    Time last_word = 0;
};

// what the MAC did at one frame boundary of one port
struct Boundary {
    int link = 0;
    int local_port = 0;
    uint32_t frame = 0;
    Time time = 0;
    bool marker_sent = false;
    bool map_found = false;        // a map of this frame number was received before the boundary
    bool static_applied = false;   // no map of this frame, the standing static map was applied
    Time map_arrival = 0;
};

class Mac;

// serializer: the MAC's own clock, edge-aligned data on four lanes
class MacTransmitter : public Actor {
public:
    explicit MacTransmitter(Mac &mac) : mac_(mac) {}
    void fire(Time now) override;

    double ppm_now = 0.0;
    bool output_enabled = true;

    // lanes out of place at the pins: whole words late (a lane early when the other lanes are
    // late), and a fraction of a bit after the forwarded clock's edge, 0 to below 1
    std::array<int, 4> lane_words{};
    std::array<double, 4> lane_offset{};

private:
    Mac &mac_;
    double exact_next_ = 0.0;
    std::array<uint32_t, 4> lane_bits_{};
    // the last bits of every lane, one entry per bit time
    std::array<uint8_t, 512> sent_{};
    uint32_t sent_index_ = 0;
    uint8_t pins_ = 0;
    int bit_ = 0;
    int last_bit_ = 19;
};

// deserializer: samples the DUT lanes half a bit after each forwarded clock edge
class MacReceiver : public Actor {
public:
    explicit MacReceiver(Mac &mac) : mac_(mac) {}
    void fire(Time now) override;
    void observe(Time now);

    bool locked = false;
    Time last_edge = 0;
    uint64_t misaligned_edges = 0;

private:
    void search();
    void word(Time now);

    Mac &mac_;
    uint8_t last_clock_ = 0;
    uint8_t last_data_ = 0;
    std::array<uint32_t, 4> shift_{};
    uint64_t bits_ = 0;
    uint64_t good_at_ = 0;
    int good_run_ = 0;
    uint64_t phase_ = 0;
    uint8_t expected_seq_ = 0;
    uint8_t search_seq_ = 0;
    std::deque<uint64_t> crc_failures_;
    uint64_t words_ = 0;

    friend class Mac;
};

class Mac {
public:
    Mac(Kernel &kernel, const Setup &setup, int link);

    // pins of this link
    void attach(uint8_t *rx_clk, uint8_t *rx_d, const uint8_t *tx_clk, const uint8_t *tx_d);

    // the scoreboard and the tests listen here
    std::function<void(const ReceivedMap &)> on_map;
    std::function<void(const Boundary &)> on_boundary;
    std::function<void(int link, const char *what)> on_link_error;
    std::function<void(int link, bool locked)> on_peer_lock;
    std::function<void(int link, bool locked)> on_own_lock;
    std::function<void(int link, int local_port, uint32_t frame)> on_marker;
    // a map that was being received when the receiver lost lock, header and records so far
    std::function<void(const ReceivedMap &)> on_cut;

    // reports sent in window N of a local port, last good report per slot
    std::array<dba::Report, dba::kSlots> reports(int local_port, uint32_t window) const;

    // fault injection and test controls
    void stop_clock(bool stopped) { transmitter.output_enabled = !stopped; }
    // a lane whole words late against the others (-8 to 8, a lane whose count is lower than the
    // others' is early), on top of the whole-bit skew of the link setup
    void set_lane_words(int lane, int words) { transmitter.lane_words[lane] = words; }
    // a lane's edges a fraction of a bit (0 to below 1) after the forwarded clock's edges
    void set_lane_offset(int lane, double bits) { transmitter.lane_offset[lane] = bits; }
    void corrupt_marker(int local_port, uint32_t frame) { lost_markers_.insert({local_port, frame}); }
    void set_report_errors(double probability) { report_error_rate_ = probability; }
    void set_garbage(bool garbage) { garbage_ = garbage; }
    void hold_markers(bool hold) { hold_markers_ = hold; }
    void set_status_interval(uint32_t words) { status_interval_ = words; }
    // words from one status word to the next while training, 0 for the interval alone
    uint32_t training_status() const { return training_status_; }
    void set_report_timing(int mode, double fraction) { report_mode_ = mode; report_fraction_ = fraction; }
    // train while the own receiver is out of lock too, or only while the peer reports loss
    void set_train_on_own_loss(bool train) { train_on_own_loss_ = train; }
    // every word received counts as a CRC error, and no lock is found
    void set_receive_errors(bool errors) { receive_errors_ = errors; }
    // status words sent with a bad CRC-8, two in 256 words, below the loss threshold
    void set_status_errors(bool errors) { status_errors_ = errors; }
    // status words report the own receiver out of lock while it is locked, the first as the next word
    void report_unlocked(bool unlocked) {
        report_unlocked_ = unlocked;
        since_status_ = status_interval_;
    }
    // the next boundary of a port this much later (earlier if negative), once
    void move_boundary(int local_port, double us);
    // frame length of every port of the link from the next boundary of each
    void set_frame_us(double us);
    // frame numbers of a port move on by count at once, as after markers sent ahead of time
    void skip_frames(int local_port, uint32_t count);
    // the reports of a window of one port leave at these offsets after its boundary,
    // one per offset in slot order, whatever the hold after a lost marker
    void set_report_offsets(int local_port, uint32_t window, std::vector<Time> offsets) {
        offsets_port_ = local_port;
        offsets_window_ = window;
        offsets_ = std::move(offsets);
    }
    // one report of a slot sent at a given time, whether or not the slot was granted
    void inject_report(int local_port, uint32_t window, uint16_t slot, uint32_t demand, Time when) {
        pending_.push(Pending{when, local_port, slot, window, demand, false});
    }
    // reports of a window in the order sent; the first count are taken back, as the
    // design rejected them
    std::vector<uint16_t> reports_sent_order(int local_port, uint32_t window) const;
    void forget_first_reports(int local_port, uint32_t window, size_t count);
    // a reset of the design's engine ends the map in flight without a trailer,
    // so a header inside a map is excused until the next complete map
    void expect_cut() { cut_expected_ = true; }
    // a word of any type sent ahead of the reports; seq_jump moves the sequence number
    // before it, and bad_crc spoils its CRC-8
    struct RawWord {
        uint8_t type = 0;
        uint64_t payload = 0;
        int seq_jump = 0;
        bool bad_crc = false;
    };
    void send_raw(const RawWord &word) { raw_.push_back(word); }
    size_t raw_pending() const { return raw_.size(); }
    // until a time, every word but status words is a report of one port to a slot from
    // first_slot up, in the port's current window
    void flood(int local_port, uint16_t first_slot, Time until) {
        flood_port_ = local_port;
        flood_first_slot_ = first_slot;
        flood_until_ = until;
    }
    // the reports of one window of a port are not sent
    void mute_window(int local_port, uint32_t window) { muted_.insert({local_port, window}); }
    // a run of words in which every every-th word is a report of one slot of a port in its
    // current window, ahead of the other reports; the run starts now, or with after_markers at
    // every marker of the link, so that ingest writes that row back to back while it drains the
    // words that waited during the clears
    void repeat_report(int local_port, uint16_t slot, uint32_t every, uint32_t words, bool after_markers) {
        repeat_port_ = local_port;
        repeat_slot_ = slot;
        repeat_every_ = std::max<uint32_t>(every, 1);
        repeat_words_ = words;
        repeat_after_markers_ = after_markers;
        repeat_left_ = after_markers ? 0 : words;
        repeat_index_ = 0;
    }
    // reserved bits set in every report and marker payload
    void set_reserved_bits(bool set) { reserved_bits_ = set; }
    // payload of the idle words sent
    void set_idle_payload(uint64_t payload) { idle_payload_ = payload; }
    // the next word leaves with this many beats missing from its end
    void cut_next_word(int beats) { cut_beats_ = beats; }
    int take_cut() { return std::exchange(cut_beats_, 0); }
    // every report that leaves the MAC with a good CRC-8, at the time of its first bit
    std::function<void(int local_port, uint32_t window, uint16_t slot, uint32_t demand, Time sent)> on_report;
    // every map header received, whether or not its map completes
    std::function<void(int link, const dba::MapHeader &)> on_header;

    // planted faults of the link loss checks, chosen by +mac_fault=NAME
    enum class Planted { none, skip_static, late_relock, drop_static, drop_report, untimed_reports };

    // traffic frame indices count from this frame of each port
    void set_origin() {
        for (int q = 0; q < 4; ++q)
            origin_[q] = frame_[q] + 1;
        origin_set_ = true;
    }

    uint32_t current_frame(int local_port) const { return frame_[local_port]; }
    Time next_boundary_estimate(int local_port) const;
    Time last_boundary(int local_port) const { return boundary_time_[local_port]; }
    double frame_ps() const { return frame_cycles_ * 1e6 / 300.0; }
    bool peer_locked() const { return peer_locked_; }

    // counters for the run summary
    struct Counters {
        uint64_t words_sent = 0, reports_sent = 0, reports_dropped = 0, reports_corrupted = 0;
        uint64_t markers_sent = 0, markers_lost = 0, markers_held = 0, training_sent = 0, status_sent = 0;
        uint64_t words_received = 0, maps_received = 0, maps_dropped = 0, crc_errors = 0, training_received = 0;
        uint64_t grants_applied = 0, static_frames = 0, dynamic_frames = 0, empty_frames = 0;
        uint64_t words_granted = 0;
        uint64_t raw_sent = 0, flood_sent = 0, flood_status = 0, repeats_sent = 0;
        // longest run of words from the design without a status word, while locked
        uint32_t status_gap_max = 0;
    } counters;

    MacTransmitter transmitter;
    MacReceiver receiver;
    const int link;

private:
    friend class MacTransmitter;
    friend class MacReceiver;

    struct Pending {
        Time due;
        int local_port;
        uint16_t slot;
        uint32_t window;
        uint32_t demand;
        bool held = true;
        bool operator>(const Pending &other) const { return due > other.due; }
    };

    struct Onu {
        uint64_t queue = 0;
    };

    struct PortMaps {
        std::map<uint32_t, ReceivedMap> dynamic;
        ReceivedMap standing;
        bool stands = false;
    };

    dba::LinkWord next_word(Time now);
    void cycle(Time now);
    void boundary(int local_port, Time now);
    void apply(int local_port, const ReceivedMap &map, uint32_t frame, Time now);
    void received(const dba::LinkWord &word, Time now);
    void lose_lock(const char *why);
    uint64_t arrivals(int local_port, int slot, uint32_t frame) const;
    void read_planted();
    void track_peer(bool locked);
    bool planted_skip_static();
    bool planted_drop_static(const ReceivedMap &map);
    bool planted_drop_report(int local_port);
    bool planted_hold_relock(bool locked);
    void planted_relock_notice();

    Kernel &kernel_;
    const Setup &setup_;
    uint8_t *rx_clk_ = nullptr;
    uint8_t *rx_d_ = nullptr;
    const uint8_t *tx_clk_ = nullptr;
    const uint8_t *tx_d_ = nullptr;

    // frame timing in MAC clock cycles
    uint64_t cycles_ = 0;
    uint64_t frame_cycles_ = 0;
    std::array<uint64_t, 4> next_boundary_{};
    std::array<uint32_t, 4> frame_{};
    std::array<Time, 4> boundary_time_{};
    std::array<bool, 4> started_{};

    // transmit side
    uint8_t seq_ = 0;
    uint32_t since_status_ = 0;
    uint32_t status_interval_ = 128;
    uint32_t training_status_ = 0;
    uint32_t training_since_status_ = 0;
    bool peer_locked_ = false;
    std::array<int64_t, 4> marker_due_{};
    std::array<bool, 4> marker_sent_{};
    std::array<Time, 4> hold_reports_until_{};
    std::priority_queue<Pending, std::vector<Pending>, std::greater<Pending>> pending_;
    std::set<std::pair<int, uint32_t>> lost_markers_;
    double report_error_rate_ = 0.0;
    std::deque<uint64_t> injected_errors_;
    bool garbage_ = false;
    bool hold_markers_ = false;
    bool train_on_own_loss_ = true;
    int report_mode_ = 0;
    double report_fraction_ = 0.0;
    uint64_t random_state_;

    // windows and ONUs
    std::array<std::array<Onu, dba::kSlots>, 4> onus_{};
    std::array<std::map<uint32_t, std::array<dba::Report, dba::kSlots>>, 4> sent_{};
    std::array<std::map<uint32_t, std::vector<std::pair<uint16_t, uint32_t>>>, 4> sent_order_{};
    int offsets_port_ = -1;
    uint32_t offsets_window_ = 0;
    std::vector<Time> offsets_;
    bool receive_errors_ = false;
    bool status_errors_ = false;
    bool report_unlocked_ = false;
    std::array<uint32_t, 4> capacity_{};
    std::array<uint32_t, 4> origin_{};
    bool origin_set_ = false;
    uint32_t since_peer_status_ = 0;
    std::deque<RawWord> raw_;
    int flood_port_ = 0;
    uint16_t flood_first_slot_ = 0;
    uint32_t flood_index_ = 0;
    Time flood_until_ = 0;
    std::set<std::pair<int, uint32_t>> muted_;
    bool reserved_bits_ = false;
    uint64_t idle_payload_ = 0;
    int cut_beats_ = 0;
    int repeat_port_ = 0;
    uint16_t repeat_slot_ = 0;
    uint32_t repeat_every_ = 1;
    uint32_t repeat_words_ = 0;
    uint32_t repeat_left_ = 0;
    uint32_t repeat_index_ = 0;
    bool repeat_after_markers_ = false;

    // planted faults and the peer's lock history they follow
    Planted planted_ = Planted::none;
    bool planted_done_ = false;
    int planted_statics_ = 0;
    bool relock_notice_held_ = false;
    bool peer_seen_locked_ = false;
    bool peer_lost_ = false;
    bool peer_relocked_ = false;
    uint32_t peer_relock_frame_ = 0;

    // receive side
    std::array<PortMaps, 4> maps_{};
    bool assembling_ = false;
    bool cut_expected_ = false;
    ReceivedMap building_;
};

}
