import pathlib
import sys

MODEL = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))
