#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <string>

namespace tb {

// error count and messages, with the time of the kernel in front
class Log {
public:
    static Log &get() {
        static Log log;
        return log;
    }

    void set_time_source(const uint64_t *now) { now_ = now; }
    void set_limit(int limit) { limit_ = limit; }
    int errors() const { return errors_; }

    void error(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        ++errors_;
        if (errors_ > limit_)
            return;
        va_list args;
        va_start(args, format);
        print("ERROR", format, args);
        va_end(args);
        if (errors_ == limit_)
            std::printf("%12.3f us  ERROR further errors are counted but not printed\n", time_us());
    }

    void info(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        if (quiet_)
            return;
        va_list args;
        va_start(args, format);
        print("info", format, args);
        va_end(args);
    }

    void note(const char *format, ...) __attribute__((format(printf, 2, 3))) {
        va_list args;
        va_start(args, format);
        print("note", format, args);
        va_end(args);
    }

    void set_quiet(bool quiet) { quiet_ = quiet; }
    double time_us() const { return now_ ? static_cast<double>(*now_) / 1e6 : 0.0; }

private:
    void print(const char *kind, const char *format, va_list args) {
        std::printf("%12.3f us  %s ", time_us(), kind);
        std::vprintf(format, args);
        std::printf("\n");
        std::fflush(stdout);
    }

    const uint64_t *now_ = nullptr;
    int errors_ = 0;
    int limit_ = 100;
    bool quiet_ = false;
};

}
