#include "setup.hpp"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <vector>

namespace tb {

namespace {

struct Fail : std::runtime_error {
    using std::runtime_error::runtime_error;
};

double number(const std::string &text) {
    char *end = nullptr;
    double value = text.rfind("0x", 0) == 0 ? static_cast<double>(std::strtoull(text.c_str(), &end, 16))
                                            : std::strtod(text.c_str(), &end);
    if (text.empty() || *end != '\0')
        throw Fail("bad number '" + text + "'");
    return value;
}

uint64_t whole(const std::string &text, uint64_t limit) {
    double value = number(text);
    if (value < 0 || value > static_cast<double>(limit) || value != static_cast<double>(static_cast<uint64_t>(value)))
        throw Fail("value '" + text + "' is not a whole number up to " + std::to_string(limit));
    return static_cast<uint64_t>(value);
}

std::pair<int, int> range(const std::string &text, int limit) {
    if (text == "all")
        return {0, limit - 1};
    size_t dash = text.find('-');
    int first = static_cast<int>(whole(text.substr(0, dash), limit - 1));
    int last = dash == std::string::npos ? first : static_cast<int>(whole(text.substr(dash + 1), limit - 1));
    if (last < first)
        throw Fail("empty range '" + text + "'");
    return {first, last};
}

std::vector<double> list(const std::string &text) {
    std::vector<double> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        values.push_back(number(item));
    return values;
}

std::pair<std::string, std::string> key_value(const std::string &token) {
    size_t equals = token.find('=');
    if (equals == std::string::npos || equals == 0)
        throw Fail("expected key=value, got '" + token + "'");
    return {token.substr(0, equals), token.substr(equals + 1)};
}

void port_line(Setup &setup, std::istringstream &line) {
    std::string which, token;
    line >> which;
    auto [first, last] = range(which, dba::kPorts);
    while (line >> token) {
        auto [key, value] = key_value(token);
        for (int p = first; p <= last; ++p) {
            PortSetup &port = setup.ports[p];
            if (key == "n")
                port.config.n = static_cast<uint16_t>(whole(value, 512));
            else if (key == "capacity")
                port.config.capacity = static_cast<uint16_t>(whole(value, 65535));
            else if (key == "overhead")
                port.config.overhead = static_cast<uint8_t>(whole(value, 255));
            else if (key == "static")
                port.config.static_mode = whole(value, 1);
            else if (key == "poll_interval")
                port.config.poll_interval = static_cast<uint8_t>(whole(value, 255));
            else if (key == "poll_words")
                port.config.poll_words = static_cast<uint8_t>(whole(value, 255));
            else if (key == "lead")
                port.lead_cycles = static_cast<uint32_t>(whole(value, 0xFFFFFFFF));
            else
                throw Fail("unknown port key '" + key + "'");
        }
    }
}

void slot_line(Setup &setup, std::istringstream &line) {
    std::string which_port, which_slots, token;
    line >> which_port >> which_slots;
    auto [first_port, last_port] = range(which_port, dba::kPorts);
    auto [first_slot, last_slot] = range(which_slots, dba::kSlots);
    std::vector<std::pair<std::string, std::string>> keys;
    while (line >> token)
        keys.push_back(key_value(token));

    for (int p = first_port; p <= last_port; ++p) {
        uint32_t onu_size = 1;
        int64_t alloc_base = -1;
        for (auto &[key, value] : keys) {
            if (key == "onu")
                onu_size = static_cast<uint32_t>(whole(value, 512));
            if (key == "alloc")
                alloc_base = static_cast<int64_t>(whole(value, 0x3FFF));
        }
        if (onu_size == 0)
            throw Fail("onu must be at least 1");
        for (int s = first_slot; s <= last_slot; ++s) {
            SlotSetup &slot = setup.ports[p].slots[s];
            slot.id.valid = true;
            slot.id.alloc_id = static_cast<uint16_t>(alloc_base >= 0 ? alloc_base + (s - first_slot)
                                                                     : 1024 + 512 * p + s);
            slot.id.first = (s - first_slot) % onu_size == 0;
            slot.id.onu_id = static_cast<uint16_t>((s - first_slot) / onu_size + first_slot);
            for (auto &[key, value] : keys) {
                if (key == "onu" || key == "alloc")
                    continue;
                if (key == "valid")
                    slot.id.valid = whole(value, 1);
                else if (key == "first")
                    slot.id.first = whole(value, 1);
                else if (key == "onu_id")
                    slot.id.onu_id = static_cast<uint16_t>(whole(value, 1023));
                else if (key == "profile")
                    slot.id.burst_profile = static_cast<uint8_t>(whole(value, 3));
                else if (key == "f")
                    slot.sla.f = static_cast<uint32_t>(whole(value, 0x3FFFF));
                else if (key == "a")
                    slot.sla.a = static_cast<uint32_t>(whole(value, 0x3FFFF));
                else if (key == "m")
                    slot.sla.m = static_cast<uint32_t>(whole(value, 0x3FFFF));
                else if (key == "w")
                    slot.sla.w = static_cast<uint8_t>(whole(value, 255));
                else if (key == "na")
                    slot.sla.na = whole(value, 1);
                else if (key == "lb")
                    slot.sla.lb = whole(value, 1);
                else if (key == "load")
                    slot.traffic.load = number(value);
                else if (key == "burst")
                    slot.traffic.burst = number(value);
                else if (key == "quiet_until")
                    slot.traffic.quiet_until = static_cast<int64_t>(whole(value, 1u << 30));
                else if (key == "silent_from")
                    slot.traffic.silent_from = static_cast<int64_t>(whole(value, 1u << 30));
                else
                    throw Fail("unknown slot key '" + key + "'");
            }
        }
    }
}

void link_line(Setup &setup, std::istringstream &line) {
    std::string which, token;
    line >> which;
    auto [first, last] = range(which, dba::kLinks);
    while (line >> token) {
        auto [key, value] = key_value(token);
        for (int m = first; m <= last; ++m) {
            LinkSetup &link = setup.links[m];
            if (key == "ppm")
                link.ppm = number(value);
            else if (key == "drift")
                link.drift_ppm = number(value);
            else if (key == "drift_period_us")
                link.drift_period_us = number(value);
            else if (key == "offset_us")
                link.boundary_offset_us = number(value);
            else if (key == "port_offsets_us" || key == "skew") {
                auto values = list(value);
                if (values.size() != 4)
                    throw Fail(key + " needs four values");
                for (int i = 0; i < 4; ++i) {
                    if (key == "skew")
                        link.lane_skew[i] = static_cast<int>(whole(std::to_string(static_cast<int>(values[i])), 16));
                    else
                        link.port_offset_us[i] = values[i];
                }
            } else if (key == "first_frame")
                link.first_frame = static_cast<uint32_t>(whole(value, 0xFFFFFFFF));
            else if (key == "status")
                link.status_interval = static_cast<uint32_t>(whole(value, 256));
            else
                throw Fail("unknown link key '" + key + "'");
        }
    }
}

}

void Setup::read(const std::string &path) {
    std::ifstream file(path);
    if (!file) {
        std::printf("cannot open case file %s\n", path.c_str());
        std::exit(2);
    }
    std::string text;
    int number_of_line = 0;
    while (std::getline(file, text)) {
        ++number_of_line;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream line(text);
        std::string keyword;
        if (!(line >> keyword))
            continue;
        try {
            std::string value;
            if (keyword == "port")
                port_line(*this, line);
            else if (keyword == "slots")
                slot_line(*this, line);
            else if (keyword == "link")
                link_line(*this, line);
            else if (keyword == "frame_us" && line >> value)
                frame_us = number(value);
            else if (keyword == "seed" && line >> value)
                seed = whole(value, UINT64_MAX >> 12);
            else if (keyword == "frames" && line >> value)
                frames = static_cast<int>(whole(value, 100000));
            else
                throw Fail("unknown line");
            if (line >> value)
                throw Fail("extra text '" + value + "'");
        } catch (const Fail &fail) {
            std::printf("%s:%d: %s\n", path.c_str(), number_of_line, fail.what());
            std::exit(2);
        }
    }
}

}
