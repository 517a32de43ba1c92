import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.dirname(HERE))


def pytest_configure(config):
    config.addinivalue_line('markers', 'cosim: runs the Verilator co-simulation')
    config.addinivalue_line('markers', 'fast: co-simulation case short enough for CI')
