// ============================================================================
// fsim_threads.hpp : task loop over a fixed number of threads
// ============================================================================
#pragma once

#include <algorithm>
#include <atomic>
#include <exception>
#include <mutex>
#include <thread>
#include <vector>

// Calls work(task, worker) for every task in 0..tasks-1. Tasks are taken
// in order by whichever worker is free, so results must be stored by task.
template <class Work>
void run_parallel(int threads, int tasks, Work work)
{
    std::atomic<int> next{0};
    std::exception_ptr failure;
    std::mutex failure_lock;
    auto loop = [&](int worker) {
        try {
            for (int task; (task = next.fetch_add(1)) < tasks;) work(task, worker);
        } catch (...) {
            std::lock_guard<std::mutex> hold(failure_lock);
            if (!failure) failure = std::current_exception();
            next.store(tasks);
        }
    };
    int count = std::max(1, std::min(threads, tasks));
    std::vector<std::thread> pool;
    for (int worker = 1; worker < count; ++worker) pool.emplace_back(loop, worker);
    loop(0);
    for (auto& thread : pool) thread.join();
    if (failure) std::rethrow_exception(failure);
}
