#include "kernel.hpp"

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

Kernel::Kernel(VerilatedContext *context, Vtb_top *top) : context_(context), top_(top) {}

void Kernel::at(Time when, std::function<void()> action) {
    events_.push(Event{when < now_ ? now_ : when, order_++, std::move(action)});
}

void Kernel::spawn(Task<void> task) {
    tasks_.push_back(std::make_unique<Task<void>>(std::move(task)));
    Task<void> *started = tasks_.back().get();
    at(now_, [started] { started->start(); });
}

void Kernel::run(Time limit) {
    while (!stopped_ && !context_->gotFinish()) {
        // next time of the model, the actors and the event queue
        Time model_time = top_->eventsPending() ? top_->nextTimeSlot() : kNever;
        Time next = model_time;
        for (Actor *actor : actors_)
            if (actor->next < next)
                next = actor->next;
        if (!events_.empty() && events_.top().when < next)
            next = events_.top().when;
        if (next == kNever || next > limit) {
            if (limit != kNever && limit > now_) {
                now_ = limit;
                context_->time(now_);
            }
            return;
        }

        now_ = next;
        context_->time(now_);
        for (Actor *actor : actors_)
            if (actor->next == now_)
                actor->fire(now_);
        while (!events_.empty() && events_.top().when == now_) {
            std::function<void()> action = std::move(const_cast<Event &>(events_.top()).action);
            events_.pop();
            action();
        }

        // outputs change only in an evaluation
        if (touched_ || model_time == now_) {
            touched_ = false;
            top_->eval();
            ++evaluations_;
            for (auto &observer : observers_)
                observer();
        }
    }
}

}
