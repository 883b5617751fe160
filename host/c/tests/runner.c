/* Unit test runner */

#define _POSIX_C_SOURCE 200809L

#include <signal.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/wait.h>
#include <unistd.h>

#include "runner.h"

/* Wall-clock seconds a test may take before it counts as failed */
#define TEST_LIMIT 120u

static unsigned failures;

void check_failed(const char *file, int line, const char *text)
{
    failures++;
    printf("    %s:%d: check failed: %s\n", file, line, text);
}

void check_equal_failed(const char *file, int line, const char *text, unsigned long long actual,
                        unsigned long long expected)
{
    failures++;
    printf("    %s:%d: check failed: %s (0x%llx, expected 0x%llx)\n", file, line, text, actual, expected);
}

unsigned check_failures(void)
{
    return failures;
}

/* Run one test in a child, so that a crash, a sanitizer report or a hang fails that test alone */
static int run_one(const test_case *test)
{
    pid_t child;
    int status;

    fflush(stdout);
    child = fork();
    if (child < 0) {
        printf("%s: FAIL, fork failed\n", test->name);
        return 0;
    }
    if (child == 0) {
        alarm(TEST_LIMIT);
        test->run();
        fflush(stdout);

        /* Skip the leak check of a test that failed, because a test that stops early leaves its bench open */
        if (failures)
            _exit(1);
        exit(0);
    }
    if (waitpid(child, &status, 0) < 0) {
        printf("%s: FAIL, lost its process\n", test->name);
        return 0;
    }
    if (WIFEXITED(status) && WEXITSTATUS(status) == 0) {
        printf("%s: pass\n", test->name);
        return 1;
    }
    if (WIFSIGNALED(status))
        printf("%s: FAIL, ended by signal %d%s\n", test->name, WTERMSIG(status),
               WTERMSIG(status) == SIGALRM ? " after the time limit" : "");
    else
        printf("%s: FAIL, exit status %d\n", test->name, WEXITSTATUS(status));
    return 0;
}

static int selected(const char *name, int argc, char **argv)
{
    int index;

    if (argc < 2)
        return 1;
    for (index = 1; index < argc; index++)
        if (strstr(name, argv[index]))
            return 1;
    return 0;
}

int main(int argc, char **argv)
{
    const test_group *groups[] = {
        &frame_tests, &port_tests, &subsystem_tests, &record_tests, &trace_tests, &retrain_tests, &unplug_tests,
        &device_tests,
    };
    unsigned passed = 0, failed = 0;
    size_t group, index;

    setvbuf(stdout, NULL, _IOLBF, 0);
    for (group = 0; group < sizeof groups / sizeof groups[0]; group++) {
        for (index = 0; index < groups[group]->count; index++) {
            const test_case *test = &groups[group]->cases[index];

            if (!selected(test->name, argc, argv))
                continue;
            if (run_one(test))
                passed++;
            else
                failed++;
        }
    }

    /* A run that selects nothing has checked nothing */
    if (!passed && !failed) {
        printf("no test matches the names given\n");
        failed = 1;
    }
    printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
