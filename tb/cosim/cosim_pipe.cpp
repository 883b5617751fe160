// Command pipe of the co-simulation harness

#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unistd.h>
#include <vector>

#include "svdpi.h"

namespace {

int request_fd = -1;
int reply_fd = -1;
std::string pending;
std::vector<unsigned char> payload;
std::string text;
std::string reply_bytes;

// Command names in the order of the codes in cosim_tb.sv
const char *const names[] = {"quit", "power", "advance", "send", "receive", "unplug", "replug", "pin", "status",
                             "dac_open", "dac_close", "bus_open", "bus_close", "unplug_at", "finish",
                             "move_eye"};

bool read_line(std::string &line) {
    for (;;) {
        std::size_t end = pending.find('\n');
        if (end != std::string::npos) {
            line = pending.substr(0, end);
            pending.erase(0, end + 1);
            return true;
        }
        char buffer[65536];
        ssize_t got = read(request_fd, buffer, sizeof buffer);
        if (got < 0 && errno == EINTR) continue;
        if (got <= 0) return false;
        pending.append(buffer, static_cast<std::size_t>(got));
    }
}

void write_all(const std::string &data) {
    std::size_t done = 0;
    while (done < data.size()) {
        ssize_t put = write(reply_fd, data.data() + done, data.size() - done);
        if (put < 0 && errno == EINTR) continue;
        if (put <= 0) std::exit(1);
        done += static_cast<std::size_t>(put);
    }
}

int hex_digit(char c) {
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

}  // namespace

extern "C" int cosim_open(int request, int reply) {
    request_fd = request;
    reply_fd = reply;
    return request_fd >= 0 && reply_fd >= 0 ? 0 : -1;
}

// Read one command: a name, three integers, then hex payload bytes or a text argument
extern "C" int cosim_command(int64_t *first, int64_t *second, int64_t *third) {
    std::string line;
    *first = *second = *third = 0;
    payload.clear();
    text.clear();
    reply_bytes.clear();
    if (!read_line(line)) return 0;

    char name[32] = {0};
    long long values[3] = {0, 0, 0};
    int consumed = 0;
    if (std::sscanf(line.c_str(), "%31s %lld %lld %lld%n", name, &values[0], &values[1], &values[2], &consumed) < 4)
        return 0;
    *first = values[0];
    *second = values[1];
    *third = values[2];

    std::string tail = line.substr(static_cast<std::size_t>(consumed));
    std::size_t start = tail.find_first_not_of(' ');
    if (start != std::string::npos) text = tail.substr(start);

    int code = 0;
    for (int i = 0; i < static_cast<int>(sizeof names / sizeof names[0]); i++)
        if (std::strcmp(name, names[i]) == 0) code = i;
    if (code == 3) {
        for (std::size_t i = 0; i + 1 < text.size(); i += 2) {
            int high = hex_digit(text[i]), low = hex_digit(text[i + 1]);
            if (high < 0 || low < 0) return 0;
            payload.push_back(static_cast<unsigned char>(high << 4 | low));
        }
    }
    return code;
}

extern "C" int cosim_payload_size() { return static_cast<int>(payload.size()); }

extern "C" unsigned char cosim_payload(int index) { return payload.at(static_cast<std::size_t>(index)); }

extern "C" const char *cosim_text() { return text.c_str(); }

extern "C" void cosim_reply_byte(unsigned char value) {
    static const char digits[] = "0123456789abcdef";
    reply_bytes.push_back(digits[value >> 4]);
    reply_bytes.push_back(digits[value & 15]);
}

// Answer with the time, the core cycle, the flags, one value and the bytes collected
extern "C" void cosim_reply(int64_t time_ps, int64_t cycle, int flags, int64_t value) {
    char head[128];
    std::snprintf(head, sizeof head, "%lld %lld %d %lld ", static_cast<long long>(time_ps),
                  static_cast<long long>(cycle), flags, static_cast<long long>(value));
    write_all(std::string(head) + reply_bytes + "\n");
    reply_bytes.clear();
}
