#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include <unistd.h>

#include "Vcosim.h"
#include "Vcosim__Dpi.h"
#include "svdpi.h"
#include "verilated.h"

namespace {

// REQUESTS
// A request is {code, payload length} and its payload, little-endian, as sent by host/pdctl/sim.py.
enum Request : uint8_t {
    REQ_WRITE = 1,
    REQ_READ = 2,
    REQ_RUN = 3,
    REQ_USB_RESET = 4,
    REQ_FLASH_PEEK = 5,
    REQ_FLASH_POKE = 6,
    REQ_MDIO_REGS = 7,
    REQ_FRAMES = 8,
    REQ_TOOL_COUNTS = 9,
    REQ_SRAM_WINDOW = 10,
    REQ_ERRORS = 11,
    REQ_FLASH_LOG = 12,
    REQ_FINISH = 13,
    REQ_CLOSE = 14,
    REQ_FIFO_LEVELS = 15,
};

enum Status : uint8_t {
    ST_OK = 0,
    ST_TIMEOUT = 1,
    ST_ERROR = 2,
    ST_ENDED = 3,
};

constexpr size_t FIFO_BYTES = 1024;
constexpr uint32_t FLASH_BYTES = 16u << 20;

// STATE
VerilatedContext* context = nullptr;
Vcosim* top = nullptr;
int channel = -1;
uint64_t host_now = 0;                  // in time precision units, can run ahead of the last event
uint64_t per_ps = 1;                    // time precision units in a picosecond

std::deque<uint8_t> to_device, to_host;
uint64_t usb_stop_ps = 0;               // asked for, taken at the next rising edge
bool usb_stopped = false;
bool usb_restarted = false;
bool finish_asked = false;

std::vector<uint8_t> flash(FLASH_BYTES, 0xFF);
std::string flash_log;

std::vector<uint8_t> frame;

double now_ns() {
    return static_cast<double>(context->time()) / (1000.0 * per_ps);
}

// The derived case: the given case without its host lines, the frames queued through the channel
// and the register writes that the bridge took, for the model check.
std::vector<std::string> case_lines;
std::vector<std::string> ppm_lines;
bool ppm_given[6] = {};

// Parser of the command stream as the bridge takes it, for the register writes.
std::vector<uint8_t> command;

size_t command_length(uint8_t opcode) {
    switch (opcode) {
    case 0x52: return 3;
    case 0x57: return 7;
    case 0x46: return 3;
    default: return 1;
    }
}

void track_command(uint8_t value) {
    command.push_back(value);
    if (command.size() < command_length(command[0]))
        return;
    if (command[0] == 0x57) {
        char line[96];
        std::snprintf(line, sizeof line, "W %.3f %02x%02x %02x%02x%02x%02x", now_ns(), command[1],
                      command[2], command[3], command[4], command[5], command[6]);
        case_lines.push_back(line);
    }
    command.clear();
}

// LINK
bool read_all(void* buffer, size_t length) {
    auto* p = static_cast<uint8_t*>(buffer);
    while (length) {
        ssize_t got = ::read(channel, p, length);
        if (got < 0 && errno == EINTR)
            continue;
        if (got <= 0)
            return false;
        p += got;
        length -= static_cast<size_t>(got);
    }
    return true;
}

void write_all(const void* buffer, size_t length) {
    auto* p = static_cast<const uint8_t*>(buffer);
    while (length) {
        ssize_t put = ::write(channel, p, length);
        if (put < 0 && errno == EINTR)
            continue;
        if (put <= 0) {
            std::fprintf(stderr, "cosim: channel lost while answering\n");
            std::exit(2);
        }
        p += put;
        length -= static_cast<size_t>(put);
    }
}

// Every answer is {status, now in ps, length} and its payload.
void answer(uint8_t status, const std::string& payload = std::string()) {
    uint8_t head[13];
    uint64_t now_ps = host_now / per_ps;
    head[0] = status;
    std::memcpy(head + 1, &now_ps, 8);
    uint32_t length = static_cast<uint32_t>(payload.size());
    std::memcpy(head + 9, &length, 4);
    write_all(head, sizeof head);
    write_all(payload.data(), payload.size());
}

template <typename T>
T take(const std::string& payload, size_t& pos) {
    T value{};
    if (pos + sizeof(T) <= payload.size())
        std::memcpy(&value, payload.data() + pos, sizeof(T));
    pos += sizeof(T);
    return value;
}

template <typename T>
void put(std::string& payload, T value) {
    payload.append(reinterpret_cast<const char*>(&value), sizeof(T));
}

// TIME
// Runs the simulation until done() holds or the time reaches limit. Time moves only here, so
// every wait of the host is in simulated time.
bool run_until(uint64_t limit, const std::function<bool()>& done) {
    if (done && done())
        return true;
    while (!context->gotFinish() && top->eventsPending()) {
        uint64_t next = top->nextTimeSlot();
        if (next > limit)
            break;
        context->time(next);
        top->eval();
        if (host_now < next)
            host_now = next;
        if (done && done())
            return true;
    }
    if (host_now < limit && !context->gotFinish())
        host_now = limit;
    return false;
}

void set_scope() {
    svSetScope(svGetScopeFromName(COSIM_SCOPE));
}

void finish_top() {
    top->final();
    std::fflush(stdout);
}

void write_case(const std::string& path) {
    if (path.empty())
        return;
    std::ofstream out(path);
    // the testbench's own receive clock offsets, for PHYs that the given case leaves alone
    for (int phy = 0; phy < 6; phy++)
        if (!ppm_given[phy])
            out << "P " << phy << " " << -100 + 40 * phy << '\n';
    for (const auto& line : ppm_lines)
        out << line << '\n';
    for (const auto& line : case_lines)
        out << line << '\n';
    char end[48];
    std::snprintf(end, sizeof end, "END %.3f", host_now / (1000.0 * per_ps));
    out << end << '\n';
}

std::string plusarg(const char* name) {
    const char* match = context->commandArgsPlusMatch(name);
    std::string text(match ? match : "");
    std::string prefix = std::string("+") + name;
    if (text.compare(0, prefix.size(), prefix) == 0)
        return text.substr(prefix.size());
    return std::string();
}

void load_case(const std::string& path) {
    if (path.empty())
        return;
    std::ifstream in(path);
    std::string line;
    while (std::getline(in, line)) {
        size_t first = line.find_first_not_of(" \t");
        if (first == std::string::npos || line[first] == '#')
            continue;
        char kind = line[first];
        bool host_line = kind == 'W' || kind == 'R' || kind == 'S' || line.compare(first, 3, "END") == 0;
        if (kind == 'X' && line.find(" usb ") != std::string::npos)
            host_line = true;
        int phy = -1;
        if (kind == 'P' && std::sscanf(line.c_str() + first, "P %d", &phy) == 1 && phy >= 0 && phy < 6) {
            ppm_given[phy] = true;
            ppm_lines.push_back(line.substr(first));
        } else if (!host_line) {
            case_lines.push_back(line.substr(first));
        }
    }
}

void load_flash(const std::string& path) {
    if (path.empty())
        return;
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        std::fprintf(stderr, "cosim: cannot read flash image %s\n", path.c_str());
        std::exit(2);
    }
    in.read(reinterpret_cast<char*>(flash.data()), FLASH_BYTES);
}

}  // namespace

// DPI IMPORTS
extern "C" {

void cosim_fifo_edge(svBit took_byte, svBit gave_byte, char value) {
    if (took_byte && !to_device.empty()) {
        track_command(to_device.front());
        to_device.pop_front();
    }
    if (gave_byte)
        to_host.push_back(static_cast<uint8_t>(value));
}

int cosim_fifo_flags() {
    int rxf_n = to_device.empty() ? 1 : 0;
    int txe_n = to_host.size() >= FIFO_BYTES ? 1 : 0;
    int present = to_device.empty() ? 0 : to_device.front();
    return rxf_n | txe_n << 1 | present << 8;
}

long long cosim_usb_stop() {
    if (!usb_stop_ps)
        return 0;
    long long hold = static_cast<long long>(usb_stop_ps);
    usb_stop_ps = 0;
    usb_stopped = true;
    to_device.clear();
    to_host.clear();
    command.clear();
    return hold;
}

void cosim_usb_restart() {
    usb_stopped = false;
    usb_restarted = true;
}

void cosim_host_send(char value) {
    to_device.push_back(static_cast<uint8_t>(value));
}

int cosim_host_receive() {
    if (to_host.empty())
        return -1;
    int value = to_host.front();
    to_host.pop_front();
    return value;
}

svBit cosim_finish_requested() {
    return finish_asked;
}

char cosim_flash_read(int address) {
    return static_cast<char>(flash[static_cast<uint32_t>(address) % FLASH_BYTES]);
}

void cosim_flash_program(int address, char value) {
    flash[static_cast<uint32_t>(address) % FLASH_BYTES] &= static_cast<uint8_t>(value);
}

void cosim_flash_erase(int address) {
    uint32_t base = static_cast<uint32_t>(address) % FLASH_BYTES & ~0xFFFFu;
    std::memset(flash.data() + base, 0xFF, 0x10000);
}

// kind 1 a command cut inside a byte, 2 a page program, 3 a block erase
void cosim_flash_event(int kind, int address, int length) {
    char line[80];
    const char* name = kind == 1 ? "abort" : kind == 2 ? "program" : "erase";
    std::snprintf(line, sizeof line, "%.3f %s %06x %d\n", now_ns(), name, address & 0xFFFFFF,
                  length);
    flash_log += line;
}

char cosim_frame_byte(int index) {
    return static_cast<char>(index >= 0 && static_cast<size_t>(index) < frame.size() ? frame[index] : 0);
}

}  // extern "C"

// REQUEST LOOP
int main(int argc, char** argv) {
    auto owned = std::make_unique<VerilatedContext>();
    context = owned.get();
    context->fatalOnError(false);
    context->commandArgs(argc, argv);

    std::string fd_text = plusarg("cosim_fd=");
    if (fd_text.empty()) {
        std::fprintf(stderr, "cosim: no +cosim_fd=N given\n");
        return 2;
    }
    channel = std::atoi(fd_text.c_str());
    load_flash(plusarg("flash_image="));
    load_case(plusarg("case="));
    std::string case_out = plusarg("case_out=");

    top = new Vcosim{context};
    for (int p = context->timeprecision(); p < -12; p++)
        per_ps *= 10;
    top->eval();
    set_scope();

    for (;;) {
        uint8_t head[5];
        if (!read_all(head, sizeof head))
            break;
        uint32_t length;
        std::memcpy(&length, head + 1, 4);
        std::string payload(length, '\0');
        if (length && !read_all(&payload[0], length))
            break;
        size_t pos = 0;

        // after the end only the models can be read
        bool moves = head[0] == REQ_WRITE || head[0] == REQ_READ || head[0] == REQ_RUN || head[0] == REQ_USB_RESET
                     || head[0] == REQ_FRAMES || head[0] == REQ_FINISH || head[0] == REQ_SRAM_WINDOW;
        if (context->gotFinish() && moves) {
            answer(ST_ENDED);
            continue;
        }

        switch (head[0]) {
        // Bytes enter the chip while its buffer toward the device has room, and the write waits
        // in simulated time for the rest.
        case REQ_WRITE: {
            uint64_t timeout = take<uint64_t>(payload, pos) * per_ps;
            size_t next = pos;
            uint64_t limit = host_now + timeout;
            auto fill = [&]() {
                while (next < payload.size() && to_device.size() < FIFO_BYTES && !usb_stopped)
                    to_device.push_back(static_cast<uint8_t>(payload[next++]));
                return next == payload.size();
            };
            bool done = run_until(limit, fill);
            std::string reply;
            put<uint32_t>(reply, static_cast<uint32_t>(next - sizeof(uint64_t)));
            answer(done ? ST_OK : ST_TIMEOUT, reply);
            break;
        }

        case REQ_READ: {
            uint32_t count = take<uint32_t>(payload, pos);
            uint64_t timeout = take<uint64_t>(payload, pos) * per_ps;
            run_until(host_now + timeout, [&]() { return to_host.size() >= count; });
            std::string reply;
            while (reply.size() < count && !to_host.empty()) {
                reply.push_back(static_cast<char>(to_host.front()));
                to_host.pop_front();
            }
            answer(ST_OK, reply);
            break;
        }

        case REQ_RUN:
            run_until(host_now + take<uint64_t>(payload, pos) * per_ps, nullptr);
            answer(ST_OK);
            break;

        case REQ_USB_RESET: {
            uint64_t hold = take<uint64_t>(payload, pos);
            usb_stop_ps = hold ? hold : 1;
            usb_restarted = false;
            bool done = run_until(host_now + (hold + 1000000) * per_ps, [&]() { return usb_restarted; });
            answer(done ? ST_OK : ST_ERROR);
            break;
        }

        case REQ_FLASH_PEEK: {
            uint32_t address = take<uint32_t>(payload, pos);
            uint32_t count = take<uint32_t>(payload, pos);
            std::string reply;
            for (uint32_t k = 0; k < count; k++)
                reply.push_back(static_cast<char>(flash[(address + k) % FLASH_BYTES]));
            answer(ST_OK, reply);
            break;
        }

        case REQ_FLASH_POKE: {
            uint32_t address = take<uint32_t>(payload, pos);
            for (size_t k = pos; k < payload.size(); k++)
                flash[(address + (k - pos)) % FLASH_BYTES] = static_cast<uint8_t>(payload[k]);
            answer(ST_OK);
            break;
        }

        case REQ_MDIO_REGS: {
            int phy = static_cast<int>(take<uint32_t>(payload, pos));
            std::string reply;
            for (int r = 0; r < 32; r++) {
                int value = cosim_mdio_register(phy, r);
                if (value < 0)
                    break;
                put<uint16_t>(reply, static_cast<uint16_t>(value));
            }
            answer(reply.empty() ? ST_ERROR : ST_OK, reply);
            break;
        }

        // {phy, then length and bytes per frame}, each queued to start now
        case REQ_FRAMES: {
            int phy = static_cast<int>(take<uint32_t>(payload, pos));
            bool ok = true;
            while (ok && pos < payload.size()) {
                uint32_t count = take<uint32_t>(payload, pos);
                frame.assign(payload.begin() + static_cast<long>(pos),
                             payload.begin() + static_cast<long>(pos + count));
                pos += count;
                ok = cosim_add_frame(phy, static_cast<int>(count)) == 0;
                std::string line = "F " + std::to_string(now_ns()) + " " + std::to_string(phy) + " - ";
                static const char* digits = "0123456789abcdef";
                for (uint8_t b : frame) {
                    line.push_back(digits[b >> 4]);
                    line.push_back(digits[b & 15]);
                }
                case_lines.push_back(line);
            }
            answer(ok ? ST_OK : ST_ERROR);
            break;
        }

        case REQ_TOOL_COUNTS: {
            int phy = static_cast<int>(take<uint32_t>(payload, pos));
            std::string reply;
            put<int64_t>(reply, cosim_tool_count(phy, 0));
            put<int64_t>(reply, cosim_tool_count(phy, 1));
            answer(cosim_tool_count(phy, 0) < 0 ? ST_ERROR : ST_OK, reply);
            break;
        }

        case REQ_SRAM_WINDOW: {
            double early = take<double>(payload, pos);
            double late = take<double>(payload, pos);
            cosim_set_sram_window(early, late);
            answer(ST_OK);
            break;
        }

        case REQ_ERRORS: {
            std::string reply;
            put<int32_t>(reply, cosim_model_errors());
            answer(ST_OK, reply);
            break;
        }

        case REQ_FLASH_LOG:
            answer(ST_OK, flash_log);
            break;

        case REQ_FIFO_LEVELS: {
            std::string reply;
            put<uint32_t>(reply, static_cast<uint32_t>(to_device.size()));
            put<uint32_t>(reply, static_cast<uint32_t>(to_host.size()));
            answer(ST_OK, reply);
            break;
        }

        // The testbench waits for the engine to drain, reads every counter into the trace and
        // ends. The derived case is written with the end time.
        case REQ_FINISH: {
            uint64_t timeout = take<uint64_t>(payload, pos) * per_ps;
            to_device.clear();
            to_host.clear();
            command.clear();
            finish_asked = true;
            run_until(host_now + timeout, [&]() { return context->gotFinish(); });
            bool ended = context->gotFinish();
            if (ended) {
                write_case(case_out);
                finish_top();
            }
            std::string reply;
            put<int32_t>(reply, context->gotError() ? 1 : 0);
            answer(ended ? ST_OK : ST_TIMEOUT, reply);
            break;
        }

        case REQ_CLOSE:
            answer(ST_OK);
            if (!context->gotFinish())
                finish_top();
            delete top;
            return 0;

        default:
            answer(ST_ERROR);
            break;
        }
    }
    if (!context->gotFinish())
        finish_top();
    delete top;
    return 0;
}
