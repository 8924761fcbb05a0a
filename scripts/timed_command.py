# =============================================================================
# timed_command.py
# Shell command with a time limit and a log
# =============================================================================

import os
import signal
import subprocess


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
