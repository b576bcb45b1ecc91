#include "case_file.hpp"

#include "dba_model.hpp"
#include "map_check.hpp"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <sstream>

#ifndef DBA_CASES_DIR
#error DBA_CASES_DIR must name the folder of the case files
#endif

namespace dba::test {

namespace {

using Fields = std::map<std::string, long long>;

struct ParseError {
    std::string text;
};

struct ExpectedGrant {
    int line = 0;
    Fields fields;
};

struct ExpectedContext {
    int line = 0;
    int slot = 0;
    Fields fields;
};

struct Frame {
    int line = 0;
    Mode mode = Mode::dynamic;
    std::array<Report, kSlots> reports{};
    std::vector<ExpectedGrant> grants;
    std::optional<Fields> map;
    int map_line = 0;
    std::vector<ExpectedContext> contexts;
};

long long parse_number(const std::string &text)
{
    if (text.empty() || text.size() > 12 ||
        !std::all_of(text.begin(), text.end(), [](char c) { return c >= '0' && c <= '9'; }))
        throw ParseError{"bad number '" + text + "'"};
    return std::stoll(text);
}

Fields parse_fields(const std::vector<std::string> &words, size_t from,
                    const std::map<std::string, long long> &limits,
                    const std::set<std::string> &required)
{
    Fields fields;
    for (size_t i = from; i < words.size(); ++i) {
        size_t equals = words[i].find('=');
        if (equals == std::string::npos || equals == 0)
            throw ParseError{"expected key=value, found '" + words[i] + "'"};
        std::string key = words[i].substr(0, equals);
        auto limit = limits.find(key);
        if (limit == limits.end())
            throw ParseError{"unknown key '" + key + "'"};
        if (fields.count(key))
            throw ParseError{"key '" + key + "' given twice"};
        long long value = parse_number(words[i].substr(equals + 1));
        if (value > limit->second)
            throw ParseError{"'" + key + "' is above " + std::to_string(limit->second)};
        fields[key] = value;
    }
    for (const std::string &key : required)
        if (!fields.count(key))
            throw ParseError{"missing key '" + key + "'"};
    return fields;
}

int parse_slot(const std::string &text)
{
    long long slot = parse_number(text);
    if (slot >= kSlots)
        throw ParseError{"slot " + text + " out of range"};
    return static_cast<int>(slot);
}

long long get(const Fields &fields, const std::string &key, long long otherwise)
{
    auto found = fields.find(key);
    return found == fields.end() ? otherwise : found->second;
}

const std::map<std::string, long long> port_keys = {
    {"n", 512}, {"capacity", 65535}, {"overhead", 255}, {"static", 1},
    {"poll_interval", 255}, {"poll_words", 255}, {"start", 511}};

const std::map<std::string, long long> context_keys = {
    {"frac_f", 3}, {"frac_a", 3}, {"frac_m", 3}, {"age", 255}, {"last", 65535}};

std::map<std::string, long long> slot_keys()
{
    std::map<std::string, long long> keys = {
        {"alloc", 16383}, {"onu", 1023}, {"first", 1}, {"valid", 1}, {"profile", 3},
        {"f", 262143}, {"a", 262143}, {"m", 262143}, {"w", 255}, {"na", 1}};
    keys.insert(context_keys.begin(), context_keys.end());
    return keys;
}

const std::map<std::string, long long> grant_keys = {
    {"slot", 511}, {"alloc", 16383}, {"profile", 3}, {"rr", 1}, {"poll", 1},
    {"start", 65535}, {"size", 65535}, {"g1", 65535}, {"g2", 65535}, {"g3", 65535}, {"first", 1}};

const std::map<std::string, long long> map_keys = {
    {"end", 65535}, {"idle", 65535}, {"start", 511}};

Context context_from(const Fields &fields)
{
    Context context;
    context.frac_f = static_cast<uint8_t>(get(fields, "frac_f", 0));
    context.frac_a = static_cast<uint8_t>(get(fields, "frac_a", 0));
    context.frac_m = static_cast<uint8_t>(get(fields, "frac_m", 0));
    context.poll_age = static_cast<uint8_t>(get(fields, "age", 0));
    context.last_grant = static_cast<uint16_t>(get(fields, "last", 0));
    return context;
}

class Runner {
public:
    explicit Runner(std::string name) : name_(std::move(name)) {}

    CaseResult run(const std::string &text)
    {
        std::istringstream input(text);
        std::string raw;
        int number = 0;
        try {
            while (std::getline(input, raw)) {
                ++number;
                line_ = number;
                std::string content = raw.substr(0, raw.find('#'));
                std::istringstream split(content);
                std::vector<std::string> words;
                for (std::string word; split >> word;)
                    words.push_back(word);
                if (!words.empty())
                    take(words);
            }
            line_ = number;
            finish_frame();
            if (result_.frames == 0)
                throw ParseError{"no frame to run"};
        } catch (const ParseError &error) {
            result_.errors.push_back(where(line_) + error.text);
        }
        return result_;
    }

private:
    std::string where(int line) const { return name_ + ":" + std::to_string(line) + ": "; }

    void take(const std::vector<std::string> &words)
    {
        const std::string &keyword = words[0];
        if (keyword == "port") {
            finish_frame();
            Fields fields = parse_fields(words, 1, port_keys, {"n", "capacity", "overhead"});
            port_ = std::make_unique<PortState>();
            PortConfig &config = port_->config;
            config.n = static_cast<uint16_t>(fields["n"]);
            config.capacity = static_cast<uint16_t>(fields["capacity"]);
            config.overhead = static_cast<uint8_t>(fields["overhead"]);
            config.static_mode = get(fields, "static", 0) != 0;
            config.poll_interval = static_cast<uint8_t>(get(fields, "poll_interval", 8));
            config.poll_words = static_cast<uint8_t>(get(fields, "poll_words", 1));
            port_->rotating_start = static_cast<uint16_t>(get(fields, "start", 0));
            if (config.n == 0)
                throw ParseError{"n must be 1 to 512"};
            frames_started_ = false;
            ++result_.scenarios;
        } else if (keyword == "slot") {
            if (!port_ || frames_started_)
                throw ParseError{"slot line outside the head of a scenario"};
            if (words.size() < 2)
                throw ParseError{"slot line without a slot"};
            int slot = parse_slot(words[1]);
            Fields fields = parse_fields(words, 2, slot_keys(),
                                         {"alloc", "onu", "first", "valid", "profile", "f", "a",
                                          "m", "w", "na"});
            IdWord &id = port_->id[slot];
            id.alloc_id = static_cast<uint16_t>(fields["alloc"]);
            id.onu_id = static_cast<uint16_t>(fields["onu"]);
            id.first = fields["first"] != 0;
            id.valid = fields["valid"] != 0;
            id.burst_profile = static_cast<uint8_t>(fields["profile"]);
            SlaWord &sla = port_->sla[slot];
            sla.f = static_cast<uint32_t>(fields["f"]);
            sla.a = static_cast<uint32_t>(fields["a"]);
            sla.m = static_cast<uint32_t>(fields["m"]);
            sla.w = static_cast<uint8_t>(fields["w"]);
            sla.na = fields["na"] != 0;
            port_->context[slot] = context_from(fields);
        } else if (keyword == "frame") {
            if (!port_)
                throw ParseError{"frame before any port line"};
            finish_frame();
            if (words.size() != 2)
                throw ParseError{"frame takes one mode= word"};
            const std::map<std::string, Mode> modes = {{"mode=dynamic", Mode::dynamic},
                                                       {"mode=static_host", Mode::static_host},
                                                       {"mode=static_loss", Mode::static_loss}};
            auto mode = modes.find(words[1]);
            if (mode == modes.end())
                throw ParseError{"unknown mode '" + words[1] + "'"};
            frame_.emplace();
            frame_->line = line_;
            frame_->mode = mode->second;
            frames_started_ = true;
        } else if (keyword == "report") {
            if (!frame_ || !frame_->grants.empty() || frame_->map || !frame_->contexts.empty())
                throw ParseError{"report line outside the head of a frame"};
            if (words.size() != 3)
                throw ParseError{"report takes a slot and a demand"};
            int slot = parse_slot(words[1]);
            long long demand = parse_number(words[2]);
            if (demand > 0xFFFFFF)
                throw ParseError{"demand above 24 bits"};
            if (frame_->reports[slot].present)
                throw ParseError{"slot reported twice"};
            frame_->reports[slot] = Report{true, static_cast<uint32_t>(demand)};
        } else if (keyword == "grant") {
            if (!frame_ || frame_->map)
                throw ParseError{"grant line outside a frame or after its map line"};
            frame_->grants.push_back(
                {line_, parse_fields(words, 1, grant_keys,
                                     {"slot", "alloc", "profile", "rr", "poll", "start", "size",
                                      "g1", "g2", "g3"})});
        } else if (keyword == "map") {
            if (!frame_ || frame_->map)
                throw ParseError{"map line outside a frame or given twice"};
            frame_->map = parse_fields(words, 1, map_keys, {"end", "idle", "start"});
            frame_->map_line = line_;
        } else if (keyword == "context") {
            if (!frame_)
                throw ParseError{"context line outside a frame"};
            if (words.size() < 2)
                throw ParseError{"context line without a slot"};
            int slot = parse_slot(words[1]);
            frame_->contexts.push_back(
                {line_, slot,
                 parse_fields(words, 2, context_keys,
                              {"frac_f", "frac_a", "frac_m", "age", "last"})});
        } else {
            throw ParseError{"unknown line '" + keyword + "'"};
        }
    }

    void expect(int line, const std::string &what, long long actual, long long expected)
    {
        if (actual != expected)
            result_.errors.push_back(where(line) + what + " " + std::to_string(actual) +
                                     ", expected " + std::to_string(expected));
    }

    void finish_frame()
    {
        if (!frame_)
            return;
        Frame frame = std::move(*frame_);
        frame_.reset();
        if (!frame.map)
            throw ParseError{"frame of line " + std::to_string(frame.line) + " has no map line"};
        ++result_.frames;

        const PortState before = *port_;
        MapResult map = compute_port(*port_, frame.reports, frame.mode);

        if (map.grants.size() != frame.grants.size())
            expect(frame.line, "record count", static_cast<long long>(map.grants.size()),
                   static_cast<long long>(frame.grants.size()));
        size_t common = std::min(map.grants.size(), frame.grants.size());
        for (size_t i = 0; i < common; ++i) {
            const Grant &g = map.grants[i];
            const ExpectedGrant &e = frame.grants[i];
            std::string label = "record " + std::to_string(i) + " ";
            expect(e.line, label + "slot", g.slot, e.fields.at("slot"));
            expect(e.line, label + "alloc_id", g.alloc_id, e.fields.at("alloc"));
            expect(e.line, label + "burst_profile", g.burst_profile, e.fields.at("profile"));
            expect(e.line, label + "report_request", g.report_request, e.fields.at("rr"));
            expect(e.line, label + "poll", g.poll, e.fields.at("poll"));
            expect(e.line, label + "start", g.start, e.fields.at("start"));
            expect(e.line, label + "size", g.size, e.fields.at("size"));
            expect(e.line, label + "g1", g.g1, e.fields.at("g1"));
            expect(e.line, label + "g2", g.g2, e.fields.at("g2"));
            expect(e.line, label + "g3", g.g3, e.fields.at("g3"));
            if (e.fields.count("first"))
                expect(e.line, label + "first_of_onu", g.first_of_onu, e.fields.at("first"));
        }
        for (size_t i = common; i < map.grants.size(); ++i)
            result_.errors.push_back(where(frame.map_line) + "unexpected record for slot " +
                                     std::to_string(map.grants[i].slot));
        for (size_t i = common; i < frame.grants.size(); ++i)
            result_.errors.push_back(where(frame.grants[i].line) + "record missing");

        expect(frame.map_line, "map end", map.end, frame.map->at("end"));
        expect(frame.map_line, "idle", map.idle, frame.map->at("idle"));
        expect(frame.map_line, "rotating start", port_->rotating_start, frame.map->at("start"));

        for (const ExpectedContext &e : frame.contexts) {
            const Context &c = port_->context[e.slot];
            std::string label = "slot " + std::to_string(e.slot) + " ";
            expect(e.line, label + "frac_f", c.frac_f, e.fields.at("frac_f"));
            expect(e.line, label + "frac_a", c.frac_a, e.fields.at("frac_a"));
            expect(e.line, label + "frac_m", c.frac_m, e.fields.at("frac_m"));
            expect(e.line, label + "poll_age", c.poll_age, e.fields.at("age"));
            expect(e.line, label + "last_grant", c.last_grant, e.fields.at("last"));
        }

        for (const std::string &error : check_map(before, *port_, frame.reports, frame.mode, map))
            result_.errors.push_back(where(frame.line) + "rule: " + error);
    }

    std::string name_;
    CaseResult result_;
    std::unique_ptr<PortState> port_;
    std::optional<Frame> frame_;
    bool frames_started_ = false;
    int line_ = 0;
};

}

CaseResult run_case_text(const std::string &text, const std::string &name)
{
    return Runner(name).run(text);
}

CaseResult run_case_file(const std::filesystem::path &path)
{
    std::ifstream file(path);
    if (!file) {
        CaseResult result;
        result.errors.push_back(path.string() + ": cannot be read");
        return result;
    }
    std::ostringstream text;
    text << file.rdbuf();
    return run_case_text(text.str(), path.filename().string());
}

std::filesystem::path cases_folder()
{
    if (const char *folder = std::getenv("DBA_CASES_DIR"); folder && *folder)
        return folder;
    return DBA_CASES_DIR;
}

std::vector<std::string> allocation_case_names()
{
    std::vector<std::string> names;
    std::error_code error;
    for (const auto &entry : std::filesystem::directory_iterator(cases_folder(), error)) {
        std::string name = entry.path().filename().string();
        if (entry.is_regular_file() && name.rfind("alloc_", 0) == 0 && entry.path().extension() == ".txt")
            names.push_back(name);
    }
    std::sort(names.begin(), names.end());
    return names;
}

}
