#!/usr/bin/env python3
"""Logging relay on the harness pipe"""

import os
import subprocess
import sys


def main():
    binary = os.environ["CLIB_RELAY_BINARY"]
    log_path = os.environ["CLIB_RELAY_LOG"]
    bus_log = os.environ["CLIB_RELAY_BUS"]

    # Take the caller's pipe ends from the plusargs and give the harness pipes of its own
    arguments = sys.argv[1:]
    given = dict(argument.split("=", 1) for argument in arguments if argument.startswith("+cosim_"))
    others = [argument for argument in arguments if not argument.startswith("+cosim_")]
    request_read, request_write = os.pipe()
    reply_read, reply_write = os.pipe()
    harness = subprocess.Popen([binary, f"+cosim_request_fd={request_read}", f"+cosim_reply_fd={reply_write}",
                                *others], pass_fds=(request_read, reply_write))
    os.close(request_read)
    os.close(reply_write)
    from_host = os.fdopen(int(given["+cosim_request_fd"]), "rb")
    to_host = os.fdopen(int(given["+cosim_reply_fd"]), "wb", buffering=0)
    to_harness = os.fdopen(request_write, "wb", buffering=0)
    from_harness = os.fdopen(reply_read, "rb")

    # Pass every command on, log it without its payload, and open the bus log once the power-up has run
    with open(log_path, "w") as log:
        for line in iter(from_host.readline, b""):
            to_harness.write(line)
            reply = from_harness.readline()
            if not reply:
                break
            fields = line.decode().split()
            log.write(f"{' '.join(fields[:4])} -> {' '.join(reply.decode().split()[:4])}\n")
            log.flush()
            to_host.write(reply)
            if fields[0] == "power":
                to_harness.write(f"bus_open 0 0 0 {bus_log}\n".encode())
                log.write(f"bus_open {bus_log} -> {' '.join(from_harness.readline().decode().split()[:4])}\n")

            # Leave after finish, since the library waits for this process before it closes its pipe
            if fields[0] == "finish":
                break
    to_harness.close()
    return harness.wait()


if __name__ == "__main__":
    sys.exit(main())
