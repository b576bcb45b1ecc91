#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <memory>

#include "Vtb_top.h"
#include "bench.hpp"
#include "log.hpp"
#include "verilated.h"

using namespace tb;

int main(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        const char *arg = argv[i];
        if (arg[0] != '+')
            continue;
        std::string text(arg + 1);
        size_t equals = text.find('=');
        if (equals == std::string::npos)
            options.flags[text] = true;
        else
            options.values[text.substr(0, equals)] = text.substr(equals + 1);
    }
    options.test = options.get("test");
    options.case_file = options.get("case");

    const auto &registry = test_registry();
    auto found = registry.find(options.test);
    if (found == registry.end()) {
        std::printf("unknown test '%s'; tests are:", options.test.c_str());
        for (const auto &[name, body] : registry)
            std::printf(" %s", name.c_str());
        std::printf("\nFAIL %s: no such test\n", options.test.c_str());
        return 1;
    }

    Setup setup;
    if (!options.case_file.empty())
        setup.read(options.case_file);
    if (options.values.count("seed"))
        setup.seed = static_cast<uint64_t>(options.number("seed", 1));
    if (options.values.count("frames"))
        setup.frames = static_cast<int>(options.number("frames", setup.frames));
    if (options.values.count("frame_us"))
        setup.frame_us = options.number("frame_us", setup.frame_us);
    if (options.values.count("stagger_us"))
        setup.links[2].boundary_offset_us = -options.number("stagger_us", 0);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->quiet(true);
    auto top = std::make_unique<Vtb_top>(context.get(), "tb");

    Bench bench(context.get(), top.get(), setup, options);
    Log &log = Log::get();
    static uint64_t now_copy = 0;
    log.set_time_source(&now_copy);
    log.set_limit(static_cast<int>(options.number("error_limit", 100)));
    log.set_quiet(options.flag("quiet"));
    bench.kernel.add_observer([&bench] { now_copy = bench.kernel.now(); });

    FILE *slack = nullptr;
    if (options.values.count("slack")) {
        slack = std::fopen(options.get("slack").c_str(), "w");
        bench.board->set_report_slack(slack);
    }
    if (options.values.count("digest_out"))
        bench.board->write_digest(options.get("digest_out"));
    if (options.values.count("digest_in"))
        bench.board->compare_digest(options.get("digest_in"),
                                    static_cast<uint32_t>(std::strtoul(options.get("digest_ports", "0xfff").c_str(),
                                                                       nullptr, 0)));

    // the test body runs as a coroutine next to the MAC models
    bool finished = false;
    auto body = [](Bench &run, TestBody test, bool &done) -> Task<void> {
        co_await test(run);
        done = true;
        run.kernel.stop();
    };
    bench.kernel.spawn(body(bench, found->second, finished));

    Time limit = static_cast<Time>(options.number("timeout_us", 20000) * kUs);
    auto wall_start = std::chrono::steady_clock::now();
    bench.kernel.run(limit);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    now_copy = bench.kernel.now();

    if (context->gotFinish())
        log.error("the design called $finish or $fatal");
    else if (!finished)
        log.error("test did not finish within %.0f us of simulated time", options.number("timeout_us", 20000));
    bench.board->finish();
    top->final();
#if VM_COVERAGE
    context->coveragep()->write(options.get("coverage", "coverage.dat").c_str());
#endif
    if (slack)
        std::fclose(slack);

    double simulated_us = static_cast<double>(bench.kernel.now()) / 1e6;
    bench.board->summary();
    for (auto &mac : bench.macs) {
        const Mac::Counters &c = mac->counters;
        std::printf("link %d MAC: sent %" PRIu64 " words, %" PRIu64 " reports (%" PRIu64 " dropped, %" PRIu64
                    " corrupted), %" PRIu64 " markers (%" PRIu64 " lost); received %" PRIu64 " words, %" PRIu64
                    " maps (%" PRIu64 " dropped), %" PRIu64 " CRC errors; frames dynamic %" PRIu64 " static %" PRIu64
                    " empty %" PRIu64 "\n",
                    mac->link, c.words_sent, c.reports_sent, c.reports_dropped, c.reports_corrupted, c.markers_sent,
                    c.markers_lost, c.words_received, c.maps_received, c.maps_dropped, c.crc_errors,
                    c.dynamic_frames, c.static_frames, c.empty_frames);
    }
    std::printf("simulated %.1f us in %.1f s wall (%.2f us/s), %" PRIu64 " evaluations\n", simulated_us, wall,
                simulated_us / (wall > 0 ? wall : 1), bench.kernel.evaluations());

    if (log.errors() == 0) {
        std::printf("PASS %s\n", options.test.c_str());
        return 0;
    }
    std::printf("FAIL %s: %d errors\n", options.test.c_str(), log.errors());
    return 1;
}
