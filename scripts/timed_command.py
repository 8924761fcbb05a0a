# =============================================================================
# timed_command.py
# Shell command with a time limit and a log
# =============================================================================

import os
import shlex
import signal
import subprocess
from pathlib import Path


class CommandTimeout(Exception):
    """A command that ran past its limit and was stopped."""


def run_logged(command, work, log, timeout):
    """Exit code and output lines of a shell command, written to log as well.
    The command runs in a session of its own, so that a time-out stops the
    whole process group and not only the shell."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, cwd=work, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CommandTimeout(f"ran past {timeout} s")
    with open(log, errors="replace") as output:
        return returncode, output.read().splitlines()


def run_simulation(template, top, sources, folder, name, timeout, plusargs="", work=None):
    """Exit code, output lines and log of one simulation of top over sources.
    The file list and the log stand in folder as NAME.f and NAME.log, and the
    template takes {top}, {files} and {plusargs}."""
    file_list = folder / f"{name}.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = template.format(top=shlex.quote(top), files=shlex.quote(str(file_list)), plusargs=plusargs)
    log = folder / f"{name}.log"
    returncode, lines = run_logged(command, work or folder, log, timeout)
    return returncode, lines, log
