# Model test set-up

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Put the checkout first so that the model package is found from any folder.
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))
