#pragma once

#include <coroutine>
#include <cstdint>
#include <exception>
#include <functional>
#include <memory>
#include <queue>
#include <string>
#include <utility>
#include <vector>

class Vtb_top;
class VerilatedContext;

namespace tb {

using Time = uint64_t;
constexpr Time kPs = 1;
constexpr Time kNs = 1000;
constexpr Time kUs = 1000000;
constexpr Time kNever = UINT64_MAX;

// coroutine task, started lazily when awaited or spawned
template <typename T = void>
class Task;

namespace detail {

struct PromiseBase {
    std::coroutine_handle<> continuation = std::noop_coroutine();

    std::suspend_always initial_suspend() noexcept { return {}; }

    struct FinalAwaiter {
        bool await_ready() noexcept { return false; }
        template <typename P>
        std::coroutine_handle<> await_suspend(std::coroutine_handle<P> handle) noexcept {
            return handle.promise().continuation;
        }
        void await_resume() noexcept {}
    };

    FinalAwaiter final_suspend() noexcept { return {}; }
    void unhandled_exception() { std::terminate(); }
};

}

template <typename T>
class Task {
public:
    struct promise_type : detail::PromiseBase {
        T value{};
        Task get_return_object() { return Task(std::coroutine_handle<promise_type>::from_promise(*this)); }
        void return_value(T result) { value = std::move(result); }
    };

    explicit Task(std::coroutine_handle<promise_type> handle) : handle_(handle) {}
    Task(Task &&other) noexcept : handle_(std::exchange(other.handle_, {})) {}
    Task(const Task &) = delete;
    ~Task() {
        if (handle_)
            handle_.destroy();
    }

    bool await_ready() const noexcept { return false; }
    std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) noexcept {
        handle_.promise().continuation = caller;
        return handle_;
    }
    T await_resume() { return std::move(handle_.promise().value); }

private:
    std::coroutine_handle<promise_type> handle_;
};

template <>
class Task<void> {
public:
    struct promise_type : detail::PromiseBase {
        Task get_return_object() { return Task(std::coroutine_handle<promise_type>::from_promise(*this)); }
        void return_void() {}
    };

    explicit Task(std::coroutine_handle<promise_type> handle) : handle_(handle) {}
    Task(Task &&other) noexcept : handle_(std::exchange(other.handle_, {})) {}
    Task(const Task &) = delete;
    ~Task() {
        if (handle_)
            handle_.destroy();
    }

    bool await_ready() const noexcept { return false; }
    std::coroutine_handle<> await_suspend(std::coroutine_handle<> caller) noexcept {
        handle_.promise().continuation = caller;
        return handle_;
    }
    void await_resume() {}

    bool done() const { return !handle_ || handle_.done(); }
    void start() { handle_.resume(); }

private:
    std::coroutine_handle<promise_type> handle_;
};

// something that acts at its own times, such as a clock edge generator
class Actor {
public:
    virtual ~Actor() = default;
    virtual void fire(Time now) = 0;
    Time next = kNever;
};

class Kernel {
public:
    Kernel(VerilatedContext *context, Vtb_top *top);

    Vtb_top &top() { return *top_; }
    Time now() const { return now_; }

    void at(Time when, std::function<void()> action);
    void add_actor(Actor *actor) { actors_.push_back(actor); }
    void add_observer(std::function<void()> observer) { observers_.push_back(std::move(observer)); }
    void spawn(Task<void> task);

    // inputs were changed and the model must be evaluated at this time
    void touch() { touched_ = true; }

    // runs until the time limit, stop() or a finished $finish
    void run(Time limit);
    void stop() { stopped_ = true; }
    bool stopped() const { return stopped_; }
    uint64_t evaluations() const { return evaluations_; }

    struct Delay {
        Kernel &kernel;
        Time when;
        bool await_ready() const noexcept { return when <= kernel.now(); }
        void await_suspend(std::coroutine_handle<> handle) {
            kernel.at(when, [handle] { handle.resume(); });
        }
        void await_resume() const noexcept {}
    };

    Delay delay(Time duration) { return Delay{*this, now_ + duration}; }
    Delay until(Time when) { return Delay{*this, when}; }

private:
    struct Event {
        Time when;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Event &other) const {
            return when != other.when ? when > other.when : order > other.order;
        }
    };

    VerilatedContext *context_;
    Vtb_top *top_;
    Time now_ = 0;
    uint64_t order_ = 0;
    uint64_t evaluations_ = 0;
    bool touched_ = true;
    bool stopped_ = false;
    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events_;
    std::vector<Actor *> actors_;
    std::vector<std::function<void()>> observers_;
    std::vector<std::unique_ptr<Task<void>>> tasks_;
};

}
