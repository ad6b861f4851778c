// ============================================================================
// tb_top.cpp : top-level bench runs, CI set and scenarios
// ============================================================================

#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <dirent.h>
#include <fstream>
#include <string>
#include <vector>

#include "bench.h"
#include "verilated.h"

#ifndef TB_ROOT
#define TB_ROOT "."
#endif

#ifdef PF_GRADE7
constexpr int kBuildGrade = 7;
#else
constexpr int kBuildGrade = 8;
#endif

// the build's override of the top level's PHY_RESET_CYCLES
#ifndef TB_PHY_RESET_CYCLES
#error "TB_PHY_RESET_CYCLES must match the build's -GPHY_RESET_CYCLES"
#endif

namespace {

struct Arguments {
    tb::Config config;
    std::string scenario;
    bool shortSet = false;
    std::string cases = std::string(TB_ROOT) + "/tests/cases";
    std::string scenarioFile;
    std::string longScenarioFile;
    std::string logDirectory = ".";
    std::string knownMisses;
    std::vector<std::string> only;
    int jobs = 4;
    bool driftGiven = false;
};

void usage()
{
    std::printf(
        "usage: tb_top [options] FILE.evt\n"
        "       tb_top --short --scenario-file FILE.evt [options]\n"
        "  --exp FILE          expected output, FILE.exp beside the input by default\n"
        "  --table FILE        initial weight table\n"
        "  --scenario NAME     reset or clock-loss scenario on the input file\n"
        "  --drift PPM         machine clock wander amplitude\n"
        "  --seed N            clock phases and random register contents\n"
        "  --rgmii-ppm PPM     host clock offset from the board reference, 100\n"
        "  --rgmii-wander PS   host clock phase wander, 300\n"
        "  --rgmii-walk        random-walk wander instead of a sine\n"
        "  --frame-offset N    marker edge to the stream's nominal frame start, 28 bits\n"
        "  --max-latency NS    latency limit, 2800 by default\n"
        "  --trace FILE        waveform (trace builds only)\n"
        "  --verbose\n"
        "  --short             every CI case and every scenario, one process each\n"
        "  --cases DIR         CI case folder for --short\n"
        "  --scenario-file F   input of the scenarios for --short\n"
        "  --long-file F       input of the scenarios that take many events\n"
        "  --logs DIR          log folder for --short\n"
        "  --jobs N            runs at once for --short\n"
        "  --known-misses F    list of runs expected to fail, for --short\n"
        "  --only A,B          only these runs of the --short set\n"
        "scenarios:");
    for (const std::string& name : tb::scenarioNames())
        std::printf(" %s", name.c_str());
    std::printf("\n");
}

bool parse(int argc, char** argv, Arguments& arguments)
{
    tb::Config& config = arguments.config;
    config.grade = kBuildGrade;
#ifdef TB_STANDIN
    config.standin = true;
#endif
    config.tablePath = std::string(TB_ROOT) + "/tables/weights_default.hex";
    config.phyResetCycles = TB_PHY_RESET_CYCLES;

    for (int index = 1; index < argc; index++) {
        std::string option = argv[index];
        auto value = [&]() -> std::string {
            if (index + 1 >= argc) {
                std::fprintf(stderr, "tb_top: %s needs a value\n", option.c_str());
                std::exit(2);
            }
            return argv[++index];
        };
        if (option == "--exp")
            config.expectedPath = value();
        else if (option == "--table")
            config.tablePath = value();
        else if (option == "--scenario")
            arguments.scenario = value();
        else if (option == "--drift") {
            config.driftPpm = std::atof(value().c_str());
            arguments.driftGiven = true;
        } else if (option == "--seed")
            config.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (option == "--rgmii-ppm")
            config.rgmiiPpm = std::atof(value().c_str());
        else if (option == "--rgmii-wander")
            config.rgmiiWanderPs = std::atof(value().c_str());
        else if (option == "--rgmii-walk")
            config.rgmiiRandomWalk = true;
        else if (option == "--frame-offset")
            config.frameOffsetBits = std::atoi(value().c_str());
        else if (option == "--max-latency")
            config.maxLatencyNs = std::atof(value().c_str());
        else if (option == "--trace")
            config.trace = value();
        else if (option == "--verbose")
            config.verbose = true;
        else if (option == "--short")
            arguments.shortSet = true;
        else if (option == "--cases")
            arguments.cases = value();
        else if (option == "--scenario-file")
            arguments.scenarioFile = value();
        else if (option == "--long-file")
            arguments.longScenarioFile = value();
        else if (option == "--logs")
            arguments.logDirectory = value();
        else if (option == "--jobs")
            arguments.jobs = std::max(1, std::atoi(value().c_str()));
        else if (option == "--known-misses")
            arguments.knownMisses = value();
        else if (option == "--only") {
            std::string list = value();
            size_t begin = 0;
            while (begin <= list.size()) {
                size_t end = list.find(',', begin);
                if (end == std::string::npos)
                    end = list.size();
                if (end > begin)
                    arguments.only.push_back(list.substr(begin, end - begin));
                begin = end + 1;
            }
        }
        else if (option == "--help" || option == "-h") {
            usage();
            std::exit(0);
        } else if (!option.empty() && option[0] == '-') {
            std::fprintf(stderr, "tb_top: unknown option %s\n", option.c_str());
            return false;
        } else if (config.eventPath.empty())
            config.eventPath = option;
        else {
            std::fprintf(stderr, "tb_top: one input file per run\n");
            return false;
        }
    }
    if (!arguments.scenario.empty() && !tb::makeScenario(arguments.scenario)) {
        std::fprintf(stderr, "tb_top: unknown scenario %s\n", arguments.scenario.c_str());
        return false;
    }
    if (!arguments.shortSet && config.eventPath.empty()) {
        usage();
        return false;
    }
    if (config.expectedPath.empty() && !config.eventPath.empty()) {
        std::string base = config.eventPath;
        if (base.size() > 4 && base.compare(base.size() - 4, 4, ".evt") == 0)
            base.resize(base.size() - 4);
        config.expectedPath = base + ".exp";
    }
    if (arguments.scenario.empty() && !config.eventPath.empty() && !config.standin) {
        std::string base = config.expectedPath;
        if (base.size() > 4 && base.compare(base.size() - 4, 4, ".exp") == 0)
            base.resize(base.size() - 4);
        config.countersPath = base + ".cnt";
    }
    std::string stem = config.eventPath.substr(config.eventPath.find_last_of('/') + 1);
    config.name = arguments.scenario.empty() ? stem : arguments.scenario;
    return true;
}

// ============================================================================
// One run
// ============================================================================

int runOne(const Arguments& arguments)
{
    tb::Bench bench(arguments.config);
    std::string error;
    if (!bench.load(error)) {
        std::printf("FAIL %s\n", error.c_str());
        std::printf("0 passed, 0 failed\n");
        return 1;
    }

    std::unique_ptr<tb::Scenario> scenario;
    if (!arguments.scenario.empty()) {
        scenario = tb::makeScenario(arguments.scenario);
        bench.attach(scenario.get());
    }

    std::printf("run %s, grade %d, %d events, drift %.0f ppm, seed %llu, host clock %+.0f ppm "
                "with %.0f ps %s wander\n",
                arguments.config.name.c_str(), arguments.config.grade, bench.events(),
                arguments.config.driftPpm, (unsigned long long)arguments.config.seed,
                arguments.config.rgmiiPpm, arguments.config.rgmiiWanderPs,
                arguments.config.rgmiiRandomWalk ? "random-walk" : "sine");
    if (arguments.config.standin)
        std::printf("STAND-IN BUILD: candidates come from the bench, counters are not checked\n");
    std::fflush(stdout);

    tb::RunSummary summary = bench.run();

    if (summary.boundaryIdle || summary.boundaryModel || summary.boundaryOther)
        std::printf("boundary frames: %d idle, %d as the model, %d cut, damaged or as "
                    "received\n", summary.boundaryIdle, summary.boundaryModel,
                    summary.boundaryOther);
    std::printf("latency worst %.1f ns, mean %.1f ns over %d events\n", summary.worstNs,
                summary.meanNs, summary.latencyEvents);
    std::printf("event period %.2f ns (%.2f to %.2f)\n", summary.periodNs, summary.minPeriodNs,
                summary.maxPeriodNs);
    std::printf("output frames start %lld bits after their input's nominal start\n",
                (long long)summary.outputOffsetBits);
    std::printf("simulated %.1f us in %.1f s\n", summary.simulatedUs, summary.wallSeconds);
    std::printf("Ethernet: %d frames from the board, %lld requests sent again, %zu bus accesses\n",
                bench.host().framesSeen(), (long long)bench.host().resends(),
                bench.accesses.size());
    if (summary.otherFailures)
        std::printf("%d other check failures\n", summary.otherFailures);
    std::printf("%d passed, %d failed\n", summary.passed, summary.failed);

    bool good = summary.failed == 0 && summary.otherFailures == 0 && summary.compared > 0;
    std::printf("%s %s\n", good ? "PASS" : "FAIL", arguments.config.name.c_str());
    return good ? 0 : 1;
}

// ============================================================================
// CI set, one child process per run
// ============================================================================

struct Job {
    std::string name;
    std::vector<std::string> arguments;
    std::string log;
    pid_t pid = 0;
    int status = -1;
    double seconds = 0;
    std::chrono::steady_clock::time_point start;
};

// ============================================================================
// Known misses
// ============================================================================

// A line reads "run | grade | failure text | reason". The run is listed on
// grade 7, 8 or any. It must fail, and every FAIL line of its log must hold
// the text of one of its lines, and every such text must show.
struct Miss {
    std::string run;
    std::string text;
    std::string reason;
    int line = 0;
};

static std::string trim(const std::string& text)
{
    size_t first = text.find_first_not_of(" \t");
    if (first == std::string::npos)
        return "";
    size_t last = text.find_last_not_of(" \t\r");
    return text.substr(first, last - first + 1);
}

bool readMisses(const std::string& path, int grade, std::vector<Miss>& misses,
                std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open the known-miss list " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        line = trim(line);
        if (line.empty() || line[0] == '#')
            continue;
        std::vector<std::string> fields;
        size_t begin = 0;
        for (int field = 0; field < 3; field++) {
            size_t bar = line.find('|', begin);
            if (bar == std::string::npos)
                break;
            fields.push_back(trim(line.substr(begin, bar - begin)));
            begin = bar + 1;
        }
        fields.push_back(trim(line.substr(begin)));
        std::string where = path + ":" + std::to_string(number) + ": ";
        if (fields.size() != 4 || fields[0].empty() || fields[2].empty() || fields[3].empty()) {
            error = where + "expected run | grade | failure text | reason";
            return false;
        }
        if (fields[1] != "7" && fields[1] != "8" && fields[1] != "any") {
            error = where + "grade must be 7, 8 or any";
            return false;
        }
        if (fields[1] != "any" && std::atoi(fields[1].c_str()) != grade)
            continue;
        misses.push_back({fields[0], fields[2], fields[3], number});
    }
    return true;
}

// Verilator prints $error and $warning as %Error and %Warning lines but
// counts only the errors, and the design's own checks print ERROR lines.
// Any of them fails the run.
static bool designMessage(const std::string& line)
{
    return line.find("%Error") != std::string::npos ||
           line.find("%Warning") != std::string::npos || line.compare(0, 6, "ERROR ") == 0;
}

int runShort(const Arguments& arguments, const char* self)
{
    std::vector<std::string> cases;
    if (DIR* directory = opendir(arguments.cases.c_str())) {
        while (dirent* entry = readdir(directory)) {
            std::string name = entry->d_name;
            if (name.size() > 4 && name.compare(name.size() - 4, 4, ".evt") == 0)
                cases.push_back(name);
        }
        closedir(directory);
    }
    std::sort(cases.begin(), cases.end());
    if (cases.empty()) {
        std::printf("FAIL no .evt files in %s\n", arguments.cases.c_str());
        return 1;
    }
    for (const std::string& file : {arguments.scenarioFile, arguments.longScenarioFile})
        if (file.empty() || access(file.c_str(), R_OK) != 0) {
            std::printf("FAIL scenario input %s is missing\n", file.c_str());
            return 1;
        }

    // the clocks drift in every CI run unless told otherwise
    std::vector<std::string> common;
    double drift = arguments.driftGiven ? arguments.config.driftPpm : 1000;
    common.push_back("--drift");
    common.push_back(std::to_string(drift));
    if (arguments.config.frameOffsetBits != tb::kFrameOffsetBits) {
        common.push_back("--frame-offset");
        common.push_back(std::to_string(arguments.config.frameOffsetBits));
    }

    // The host clock runs 100 ppm fast in every other run and 100 ppm slow in
    // the rest, with a sine or a random-walk wander in turn.
    std::vector<Job> jobs;
    int seed = 1;
    auto hostClock = [](Job& job, int index) {
        job.arguments.push_back("--rgmii-ppm");
        job.arguments.push_back(index % 2 ? "-100" : "100");
        if (index % 4 >= 2)
            job.arguments.push_back("--rgmii-walk");
    };
    for (const std::string& file : cases) {
        Job job;
        job.name = file.substr(0, file.size() - 4);
        job.arguments = common;
        hostClock(job, seed);
        job.arguments.push_back("--seed");
        job.arguments.push_back(std::to_string(seed++));
        job.arguments.push_back(arguments.cases + "/" + file);
        jobs.push_back(job);
    }
    for (const std::string& name : tb::scenarioNames()) {
#ifdef TB_STANDIN
        // The stand-in takes its candidates from the bench and has no
        // algorithm domain or weight unit of its own.
        if (name == "algorithm_reset_midframe" || name == "weight_swap_race" ||
            name == "eth_weights") {
            std::printf("NOTE %s is not run on the stand-in\n", name.c_str());
            seed++;
            continue;
        }
#endif
        Job job;
        job.name = name;
        job.arguments = common;
        hostClock(job, seed);
        job.arguments.push_back("--seed");
        job.arguments.push_back(std::to_string(seed++));
        job.arguments.push_back("--scenario");
        job.arguments.push_back(name);
        job.arguments.push_back(tb::makeScenario(name)->longInput() ? arguments.longScenarioFile
                                                                   : arguments.scenarioFile);
        jobs.push_back(job);
    }

    // a run left out by --only keeps its seed
    if (!arguments.only.empty()) {
        std::vector<Job> chosen;
        for (const std::string& name : arguments.only) {
            auto found = std::find_if(jobs.begin(), jobs.end(),
                                      [&](const Job& job) { return job.name == name; });
            if (found == jobs.end()) {
                std::printf("FAIL --only names %s, which is not in the set\n", name.c_str());
                return 1;
            }
            chosen.push_back(*found);
        }
        jobs = chosen;
    }

    std::vector<Miss> misses;
    if (!arguments.knownMisses.empty()) {
        std::string error;
        if (!readMisses(arguments.knownMisses, kBuildGrade, misses, error)) {
            std::printf("FAIL %s\n", error.c_str());
            return 1;
        }
        for (const Miss& miss : misses)
            if (arguments.only.empty() &&
                std::none_of(jobs.begin(), jobs.end(),
                             [&](const Job& job) { return job.name == miss.run; })) {
                std::printf("FAIL %s:%d lists %s, which is not in the set\n",
                            arguments.knownMisses.c_str(), miss.line, miss.run.c_str());
                return 1;
            }
    }

    // nothing buffered may reach the children
    std::fflush(stdout);
    auto wallStart = std::chrono::steady_clock::now();
    size_t next = 0;
    int running = 0;
    while (next < jobs.size() || running > 0) {
        while (running < arguments.jobs && next < jobs.size()) {
            Job& job = jobs[next++];
            job.log = arguments.logDirectory + "/" + job.name + ".log";
            job.start = std::chrono::steady_clock::now();
            pid_t pid = fork();
            if (pid == 0) {
                FILE* log = std::freopen(job.log.c_str(), "w", stdout);
                if (!log)
                    _exit(3);
                dup2(fileno(stdout), fileno(stderr));
                std::vector<char*> argv;
                argv.push_back(const_cast<char*>(self));
                for (std::string& word : job.arguments)
                    argv.push_back(const_cast<char*>(word.c_str()));
                argv.push_back(nullptr);
                execv(self, argv.data());
                _exit(3);
            }
            job.pid = pid;
            running++;
        }
        int status = 0;
        pid_t done = wait(&status);
        if (done <= 0)
            break;
        for (Job& job : jobs)
            if (job.pid == done) {
                job.status = WIFEXITED(status) ? WEXITSTATUS(status) : 128;
                job.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() -
                                                            job.start).count();
                running--;
            }
    }

    // per run summary from its log
    long framesPassed = 0;
    long framesFailed = 0;
    int passedRuns = 0;
    int failedRuns = 0;
    std::vector<std::string> missed;
    double worst = 0, latencySum = 0, shortest = 1e30, longest = 0;
    long latencyEvents = 0;
    std::string worstRun;
    for (const Job& job : jobs) {
        std::ifstream log(job.log);
        std::string line;
        std::string counts;
        std::string latency;
        std::vector<std::string> failures;
        std::vector<std::string> messages;
        while (std::getline(log, line)) {
            long a = 0, b = 0;
            if (std::sscanf(line.c_str(), "%ld passed, %ld failed", &a, &b) == 2) {
                counts = line;
                framesPassed += a;
                framesFailed += b;
            }
            if (line.compare(0, 13, "latency worst") == 0)
                latency = line.substr(8);
            double high = 0, mean = 0, low = 0;
            int count = 0;
            if (std::sscanf(line.c_str(), "latency worst %lf ns, mean %lf ns over %d", &high, &mean,
                            &count) == 3 && count > 0) {
                if (high > worst) {
                    worst = high;
                    worstRun = job.name;
                }
                latencySum += mean * count;
                latencyEvents += count;
            }
            if (std::sscanf(line.c_str(), "event period %lf ns (%lf to %lf)", &mean, &low,
                            &high) == 3 && low > 0) {
                shortest = std::min(shortest, low);
                longest = std::max(longest, high);
            }
            if (line.compare(0, 5, "FAIL ") == 0)
                failures.push_back(line.substr(5));
            if (designMessage(line))
                messages.push_back(line);
        }
        // the verdict line names the run and is not a failure of its own
        if (!failures.empty() &&
            (failures.back() == job.name || failures.back() == job.name + ".evt"))
            failures.pop_back();
        for (const std::string& message : messages)
            failures.push_back("design printed: " + message);

        std::vector<const Miss*> listed;
        for (const Miss& miss : misses)
            if (miss.run == job.name)
                listed.push_back(&miss);
        bool good = job.status == 0 && messages.empty();
        std::string verdict = good ? "PASS" : "FAIL";
        std::vector<std::string> notes;

        if (!listed.empty()) {
            std::vector<std::string> unexplained;
            std::vector<bool> seen(listed.size(), false);
            for (const std::string& failure : failures) {
                bool explained = false;
                for (size_t index = 0; index < listed.size(); index++)
                    if (failure.find(listed[index]->text) != std::string::npos) {
                        explained = true;
                        seen[index] = true;
                    }
                if (!explained)
                    unexplained.push_back(failure);
            }
            if (good) {
                verdict = "FAIL";
                notes.push_back("listed in " + arguments.knownMisses + " but passed, take it " +
                                "off the list");
            } else if (!unexplained.empty() ||
                       std::find(seen.begin(), seen.end(), false) != seen.end()) {
                verdict = "FAIL";
                notes.push_back("listed miss failed differently from its entry");
                for (size_t index = 0; index < listed.size(); index++)
                    if (!seen[index])
                        notes.push_back("listed failure not seen: " + listed[index]->text);
                for (size_t index = 0; index < unexplained.size() && index < 4; index++)
                    notes.push_back("not listed: " + unexplained[index]);
            } else {
                verdict = "MISS";
                for (const Miss* miss : listed)
                    notes.push_back("listed: " + miss->reason);
                missed.push_back(job.name);
            }
        } else if (!good) {
            for (size_t index = 0; index < failures.size() && index < 4; index++)
                notes.push_back("FAIL " + failures[index]);
        }

        if (verdict == "PASS")
            passedRuns++;
        else if (verdict == "FAIL")
            failedRuns++;
        std::printf("%s %-26s %-26s %-52s %6.1f s\n", verdict.c_str(), job.name.c_str(),
                    counts.c_str(), latency.c_str(), job.seconds);
        for (const std::string& text : notes)
            std::printf("     %s\n", text.c_str());
        if (verdict != "PASS")
            std::printf("     log %s\n", job.log.c_str());
    }

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() -
                                                   wallStart).count();
    std::string names;
    for (const std::string& name : missed)
        names += (names.empty() ? ": " : ", ") + name;
    std::printf("%zu runs in %.0f s, frames %ld passed, %ld failed\n", jobs.size(), seconds,
                framesPassed, framesFailed);
    if (latencyEvents)
        std::printf("latency worst %.1f ns (%s), mean %.1f ns over %ld events, event period "
                    "%.2f to %.2f ns\n", worst, worstRun.c_str(), latencySum / latencyEvents,
                    latencyEvents, shortest, longest);
    std::printf("%zu listed %s%s\n", missed.size(), missed.size() == 1 ? "miss" : "misses",
                names.c_str());
    std::printf("%d passed, %d failed\n", passedRuns, failedRuns);
    return failedRuns == 0 && passedRuns + int(missed.size()) > 0 ? 0 : 1;
}

} // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(1, argv);
    Arguments arguments;
    if (!parse(argc, argv, arguments))
        return 2;
    if (arguments.shortSet)
        return runShort(arguments, argv[0]);
    return runOne(arguments);
}
