/* Unit test runner */

#ifndef RUNNER_H
#define RUNNER_H

#include <stddef.h>
#include <stdint.h>

typedef struct test_case {
    const char *name;
    void (*run)(void);
} test_case;

typedef struct test_group {
    const test_case *cases;
    size_t count;
} test_group;

void check_failed(const char *file, int line, const char *text);
void check_equal_failed(const char *file, int line, const char *text, unsigned long long actual,
                        unsigned long long expected);
unsigned check_failures(void);

/* Report a false condition and go on with the test */
#define CHECK(condition)                                        \
    do {                                                        \
        if (!(condition))                                       \
            check_failed(__FILE__, __LINE__, #condition);       \
    } while (0)

/* Report two integers that differ, with both values */
#define CHECK_EQUAL(actual, expected)                                                                       \
    do {                                                                                                    \
        unsigned long long actual_value = (unsigned long long)(actual);                                    \
        unsigned long long expected_value = (unsigned long long)(expected);                                \
        if (actual_value != expected_value)                                                                 \
            check_equal_failed(__FILE__, __LINE__, #actual " == " #expected, actual_value, expected_value); \
    } while (0)

/* Stop the test when a step it needs went wrong */
#define REQUIRE(condition)                                      \
    do {                                                        \
        if (!(condition)) {                                     \
            check_failed(__FILE__, __LINE__, #condition);       \
            return;                                             \
        }                                                       \
    } while (0)

#define GROUP(cases) { cases, sizeof cases / sizeof cases[0] }

extern const test_group frame_tests, port_tests, subsystem_tests, record_tests, trace_tests, retrain_tests,
    unplug_tests, device_tests;

#endif
