import os
import sys
import time

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))


def pytest_configure(config):
    config.addinivalue_line('markers', 'cosim: runs the Verilator co-simulation')
    config.addinivalue_line('markers', 'fast: co-simulation case short enough for CI')


@pytest.hookimpl(hookwrapper=True)
def pytest_runtest_makereport(item, call):
    outcome = yield
    report = outcome.get_result()
    if report.when == 'call':
        item.call_outcome = report.outcome


@pytest.fixture
def run_record(request):
    """Simulated and wall time of a co-simulation test, appended to the run table."""
    record = {'sims': [], 'start': time.monotonic()}
    yield record
    wall = time.monotonic() - record['start']
    simulated = sum(sim.now() for sim in record['sims'])
    outcome = getattr(request.node, 'call_outcome', 'error')
    path = os.environ.get('PDCTL_COSIM_TIMES',
                          os.path.join(REPOSITORY, 'build', 'pdctl', 'cosim-times.txt'))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'a') as table:
        table.write('%-60s %10.6f %9.1f %s\n' % (request.node.nodeid.split('::')[-1], simulated,
                                                 wall, outcome))
