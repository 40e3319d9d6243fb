import os
import re
import select
import threading


class Slots:
    # Under make -jN with a fifo jobserver every job takes a token from make's
    # pool, so nested runners never start more processes than N in all. The
    # first job runs on the slot that make gave this process. Without a
    # jobserver, a plain count of jobs applies.
    def __init__(self, jobs):
        auth = re.search(r"--jobserver-auth=fifo:(\S+)", os.environ.get("MAKEFLAGS", ""))
        self.fifo = os.open(auth.group(1), os.O_RDWR | os.O_NONBLOCK) if auth else None
        self.lock = threading.Lock()
        self.free = 1 if self.fifo is not None else max(1, jobs)
        self.wake_read, self.wake_write = os.pipe()

    def acquire(self):
        while True:
            with self.lock:
                if self.free:
                    self.free -= 1
                    return None
            watched = [self.wake_read] + ([self.fifo] if self.fifo is not None else [])
            ready, _, _ = select.select(watched, [], [])
            if self.wake_read in ready:
                os.read(self.wake_read, 1)
                continue
            try:
                token = os.read(self.fifo, 1)
            except BlockingIOError:
                continue
            if token:
                return token

    def release(self, token):
        if token is None:
            with self.lock:
                self.free += 1
            os.write(self.wake_write, b"x")
        else:
            os.write(self.fifo, token)
