from .digest import digest, fcs32, select_bit
from .engine import Engine, Frame, Out, RegWrite, Release, Result

__all__ = ["Engine", "Frame", "Out", "RegWrite", "Release", "Result", "digest", "fcs32", "select_bit"]
