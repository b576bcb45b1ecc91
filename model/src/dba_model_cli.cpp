#include "dba_model.hpp"

#include <algorithm>
#include <charconv>
#include <cinttypes>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

struct CaseError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Options {
    bool contexts = false;
    bool payloads = false;
};

uint64_t parse_number(const std::string &text, uint64_t limit, const std::string &what) {
    int base = 10;
    size_t offset = 0;
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
        base = 16;
        offset = 2;
    }
    uint64_t value = 0;
    const char *begin = text.data() + offset;
    const char *end = text.data() + text.size();
    auto [pointer, error] = std::from_chars(begin, end, value, base);
    if (error != std::errc() || pointer != end || begin == end)
        throw CaseError("bad number '" + text + "' for " + what);
    if (value > limit)
        throw CaseError(what + " = " + text + " exceeds " + std::to_string(limit));
    return value;
}

uint64_t width_limit(int bits) { return (uint64_t{1} << bits) - 1; }

// "S" or "S-E", both below 512
std::pair<uint32_t, uint32_t> parse_range(const std::string &text) {
    auto dash = text.find('-');
    uint32_t first = static_cast<uint32_t>(parse_number(text.substr(0, dash), dba::kSlots - 1, "slot"));
    uint32_t last = first;
    if (dash != std::string::npos)
        last = static_cast<uint32_t>(parse_number(text.substr(dash + 1), dba::kSlots - 1, "slot"));
    if (last < first) throw CaseError("empty slot range '" + text + "'");
    return {first, last};
}

std::map<std::string, std::string> parse_keys(const std::vector<std::string> &tokens, size_t from) {
    std::map<std::string, std::string> keys;
    for (size_t i = from; i < tokens.size(); ++i) {
        auto equals = tokens[i].find('=');
        if (equals == std::string::npos || equals == 0 || equals + 1 == tokens[i].size())
            throw CaseError("expected key=value, got '" + tokens[i] + "'");
        keys[tokens[i].substr(0, equals)] = tokens[i].substr(equals + 1);
    }
    return keys;
}

// takes a key out of the map so that leftovers can be reported as unknown
bool take(std::map<std::string, std::string> &keys, const std::string &name, int bits, uint64_t &value) {
    auto found = keys.find(name);
    if (found == keys.end()) return false;
    value = parse_number(found->second, width_limit(bits), name);
    keys.erase(found);
    return true;
}

void reject_unknown(const std::map<std::string, std::string> &keys) {
    if (!keys.empty()) throw CaseError("unknown key '" + keys.begin()->first + "'");
}

const char *mode_name(dba::Mode mode) {
    switch (mode) {
    case dba::Mode::dynamic: return "dynamic";
    case dba::Mode::static_host: return "static_host";
    case dba::Mode::static_loss: return "static_loss";
    }
    return "unknown";
}

dba::Mode parse_mode(const std::string &text) {
    if (text == "dynamic") return dba::Mode::dynamic;
    if (text == "static_host") return dba::Mode::static_host;
    if (text == "static_loss") return dba::Mode::static_loss;
    throw CaseError("unknown mode '" + text + "'");
}

class CaseRunner {
public:
    explicit CaseRunner(const Options &options) : options_(options) {}

    void line(const std::vector<std::string> &tokens) {
        const std::string &command = tokens[0];
        if (command == "port")
            port_line(tokens);
        else if (command == "slot")
            slot_line(tokens);
        else if (command == "context")
            context_line(tokens);
        else if (command == "start")
            start_line(tokens);
        else if (command == "frame")
            frame_line(tokens);
        else if (command == "report")
            report_line(tokens);
        else
            throw CaseError("unknown command '" + command + "'");
    }

    void finish() {
        flush();
        if (!seen_frame_) throw CaseError("case holds no frame");
    }

private:
    void port_line(const std::vector<std::string> &tokens) {
        auto keys = parse_keys(tokens, 1);
        dba::PortConfig config = port_.config;
        uint64_t value = 0;
        if (take(keys, "index", 8, value)) {
            if (value >= dba::kPorts) throw CaseError("index must be below 12");
            index_ = static_cast<uint8_t>(value);
        }
        if (take(keys, "n", 10, value)) config.n = static_cast<uint16_t>(value);
        if (take(keys, "capacity", 16, value)) config.capacity = static_cast<uint16_t>(value);
        if (take(keys, "overhead", 8, value)) config.overhead = static_cast<uint8_t>(value);
        if (take(keys, "static", 1, value)) config.static_mode = value;
        if (take(keys, "poll_interval", 8, value)) config.poll_interval = static_cast<uint8_t>(value);
        if (take(keys, "poll_words", 8, value)) config.poll_words = static_cast<uint8_t>(value);
        reject_unknown(keys);
        dba::apply_config(port_, config);
        provisioned_ = true;
    }

    void slot_line(const std::vector<std::string> &tokens) {
        if (tokens.size() < 2) throw CaseError("slot needs a slot or range");
        auto [first, last] = parse_range(tokens[1]);
        auto keys = parse_keys(tokens, 2);
        for (uint32_t s = first; s <= last; ++s) {
            auto remaining = keys;
            dba::IdWord &id = port_.id[s];
            dba::SlaWord &sla = port_.sla[s];
            uint64_t value = 0;
            if (take(remaining, "alloc", 14, value)) id.alloc_id = static_cast<uint16_t>(value);
            if (take(remaining, "onu", 10, value)) id.onu_id = static_cast<uint16_t>(value);
            if (take(remaining, "first", 1, value)) id.first = value;
            if (take(remaining, "valid", 1, value)) id.valid = value;
            if (take(remaining, "profile", 2, value)) id.burst_profile = static_cast<uint8_t>(value);
            if (take(remaining, "f", 18, value)) sla.f = static_cast<uint32_t>(value);
            if (take(remaining, "a", 18, value)) sla.a = static_cast<uint32_t>(value);
            if (take(remaining, "m", 18, value)) sla.m = static_cast<uint32_t>(value);
            if (take(remaining, "w", 8, value)) sla.w = static_cast<uint8_t>(value);
            if (take(remaining, "na", 1, value)) sla.na = value;
            if (take(remaining, "lb", 1, value)) sla.lb = value;
            reject_unknown(remaining);
        }
        provisioned_ = true;
    }

    void context_line(const std::vector<std::string> &tokens) {
        if (tokens.size() < 2) throw CaseError("context needs a slot or range");
        auto [first, last] = parse_range(tokens[1]);
        auto keys = parse_keys(tokens, 2);
        for (uint32_t s = first; s <= last; ++s) {
            auto remaining = keys;
            dba::Context &context = port_.context[s];
            uint64_t value = 0;
            if (take(remaining, "frac_f", 2, value)) context.frac_f = static_cast<uint8_t>(value);
            if (take(remaining, "frac_a", 2, value)) context.frac_a = static_cast<uint8_t>(value);
            if (take(remaining, "frac_m", 2, value)) context.frac_m = static_cast<uint8_t>(value);
            if (take(remaining, "poll_age", 8, value)) context.poll_age = static_cast<uint8_t>(value);
            if (take(remaining, "last_grant", 16, value)) context.last_grant = static_cast<uint16_t>(value);
            if (take(remaining, "bucket", 20, value)) context.bucket = static_cast<uint32_t>(value);
            reject_unknown(remaining);
        }
    }

    void start_line(const std::vector<std::string> &tokens) {
        if (tokens.size() != 2) throw CaseError("start takes one slot");
        port_.rotating_start = static_cast<uint16_t>(parse_number(tokens[1], dba::kSlots - 1, "start"));
    }

    void frame_line(const std::vector<std::string> &tokens) {
        flush();
        auto keys = parse_keys(tokens, 1);
        uint64_t value = 0;
        if (take(keys, "number", 32, value)) frame_ = static_cast<uint32_t>(value);
        repeat_ = 1;
        if (take(keys, "repeat", 32, value)) {
            if (value == 0) throw CaseError("repeat must be at least 1");
            repeat_ = static_cast<uint32_t>(value);
        }
        mode_ = dba::Mode::dynamic;
        auto mode = keys.find("mode");
        if (mode != keys.end()) {
            mode_ = parse_mode(mode->second);
            keys.erase(mode);
        }
        reject_unknown(keys);
        reports_ = {};
        in_frame_ = true;
        seen_frame_ = true;
    }

    void report_line(const std::vector<std::string> &tokens) {
        if (!in_frame_) throw CaseError("report outside a frame block");
        if (tokens.size() != 3) throw CaseError("report takes a slot or range and a demand");
        auto [first, last] = parse_range(tokens[1]);
        uint32_t demand = static_cast<uint32_t>(parse_number(tokens[2], width_limit(24), "demand"));
        for (uint32_t s = first; s <= last; ++s) reports_[s] = {true, demand};
    }

    // computes the open frame block, once per repeat
    void flush() {
        if (!in_frame_) return;
        in_frame_ = false;

        dba::Mode mode = mode_;
        if (mode == dba::Mode::dynamic && port_.config.static_mode) mode = dba::Mode::static_host;
        if (provisioned_ && computed_) ++port_.generation;
        if (computed_ && (mode == dba::Mode::static_loss) != (last_mode_ == dba::Mode::static_loss))
            ++port_.generation;
        provisioned_ = false;

        for (uint32_t i = 0; i < repeat_; ++i) {
            dba::MapResult map = dba::compute_port(port_, reports_, mode);
            print(map, mode);
            ++frame_;
        }
        last_mode_ = mode;
        computed_ = true;
    }

    void print(const dba::MapResult &map, dba::Mode mode) const {
        std::printf("frame %" PRIu32 " mode %s generation %u slots %u capacity %u overhead %u\n", frame_,
                    mode_name(mode), port_.generation, port_.config.n, port_.config.capacity,
                    port_.config.overhead);
        for (const dba::Grant &grant : map.grants) {
            std::printf("frame %" PRIu32 " slot %u alloc %u start %u size %u flags %c%c%c profile %u"
                        " g1 %u g2 %u g3 %u\n",
                        frame_, grant.slot, grant.alloc_id, grant.start, grant.size,
                        grant.report_request ? 'R' : '-', grant.poll ? 'P' : '-',
                        grant.first_of_onu ? 'O' : '-', grant.burst_profile, grant.g1, grant.g2,
                        grant.g3);
        }
        std::printf("frame %" PRIu32 " end %u idle %u records %zu rotating_start %u\n", frame_, map.end,
                    map.idle, map.grants.size(), port_.rotating_start);

        // class counts, only on a port with the class
        uint32_t n = std::min<uint32_t>(port_.config.n, dba::kSlots);
        bool latency_bound = false;
        for (uint32_t s = 0; s < n; ++s) latency_bound |= port_.id[s].valid && port_.sla[s].lb;
        if (latency_bound)
            std::printf("frame %" PRIu32 " latency_bound credit_words %u shortfalls %u\n", frame_,
                        map.latency_bound.credit_words, map.latency_bound.shortfalls);

        if (options_.contexts) {
            for (uint32_t s = 0; s < n; ++s) {
                if (!port_.id[s].valid) continue;
                const dba::Context &context = port_.context[s];
                std::printf("frame %" PRIu32 " context %u frac_f %u frac_a %u frac_m %u poll_age %u"
                            " last_grant %u",
                            frame_, s, context.frac_f, context.frac_a, context.frac_m, context.poll_age,
                            context.last_grant);
                if (port_.sla[s].lb) std::printf(" bucket %u", context.bucket);
                std::printf("\n");
            }
        }

        if (options_.payloads) {
            auto payloads = dba::map_payloads(index_ % 4, mode, port_.generation, frame_, map);
            for (size_t k = 0; k < payloads.size(); ++k)
                std::printf("frame %" PRIu32 " payload %zu %016" PRIx64 "\n", frame_, k, payloads[k]);
        }
    }

    Options options_;
    dba::PortState port_;
    uint8_t index_ = 0;
    std::array<dba::Report, dba::kSlots> reports_{};
    uint32_t frame_ = 0;
    uint32_t repeat_ = 1;
    dba::Mode mode_ = dba::Mode::dynamic;
    dba::Mode last_mode_ = dba::Mode::dynamic;
    bool in_frame_ = false;
    bool seen_frame_ = false;
    bool computed_ = false;
    bool provisioned_ = false;
};

int usage() {
    std::fprintf(stderr, "usage: dba_model_cli run [--contexts] [--payloads] CASEFILE\n");
    return 1;
}

}

int main(int argc, char **argv) {
    if (argc < 3 || std::string(argv[1]) != "run") return usage();

    Options options;
    std::string path;
    for (int i = 2; i < argc; ++i) {
        std::string argument = argv[i];
        if (argument == "--contexts")
            options.contexts = true;
        else if (argument == "--payloads")
            options.payloads = true;
        else if (path.empty() && !argument.starts_with("--"))
            path = argument;
        else
            return usage();
    }
    if (path.empty()) return usage();

    std::ifstream file(path);
    if (!file) {
        std::fprintf(stderr, "%s: cannot open\n", path.c_str());
        return 2;
    }

    CaseRunner runner(options);
    std::string text;
    int number = 0;
    try {
        while (std::getline(file, text)) {
            ++number;
            auto hash = text.find('#');
            if (hash != std::string::npos) text.erase(hash);
            std::istringstream stream(text);
            std::vector<std::string> tokens;
            for (std::string token; stream >> token;) tokens.push_back(token);
            if (!tokens.empty()) runner.line(tokens);
        }
        number = 0;
        runner.finish();
    } catch (const CaseError &error) {
        if (number > 0)
            std::fprintf(stderr, "%s:%d: %s\n", path.c_str(), number, error.what());
        else
            std::fprintf(stderr, "%s: %s\n", path.c_str(), error.what());
        return 2;
    }
    return 0;
}
