# Table image tests

import random
import subprocess
import sys
from pathlib import Path

from model import smd_model

ROOT = Path(__file__).resolve().parents[2]


def test_image_shape_and_unused_words():
    images = smd_model.bank_images()
    assert len(images) == 8
    for image in images:
        assert len(image) == 256
        assert all(word >> 42 == 0 for word in image)
        assert all(word == 0 for word in image[216:])


def test_every_entry_in_its_word():
    table = smd_model.standard_table()
    images = smd_model.bank_images()
    filled = set()
    for p in range(24):
        for r in range(24):
            for v in range(1, 4):
                bank, word = p % 8, 72 * (p // 8) + 3 * r + (v - 1)
                assert images[bank][word] == table[p][r][v]
                filled.add((bank, word))
    assert len(filled) == 1728


def test_word_range_of_in_bound_reads():
    words = [smd_model.table_word(p, r, v) for p in range(24) for v in range(1, 4) for r in range(v, 24)]
    assert min(words) == 3
    assert max(words) == 215


def test_datapath_sum_matches_index():
    images = smd_model.bank_images()
    rng = random.Random(11)
    for _ in range(2000):
        frame = rng.getrandbits(48)
        bound = rng.randrange(24)
        assert smd_model.image_index(frame, bound, images) == smd_model.frame_index(frame, bound)


def test_memh_round_trip(tmp_path):
    paths = smd_model.write_bank_images(tmp_path)
    images = smd_model.bank_images()
    for bank, path in enumerate(paths):
        lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
        assert len(lines) == 256
        assert all(len(line) == 16 for line in lines)
        assert smd_model.read_memh(path) == images[bank]


def test_images_command(tmp_path):
    completed = subprocess.run([sys.executable, "-m", "model.smd_model", "images", str(tmp_path / "tables")],
                               cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert completed.returncode == 0, completed.stderr
    assert sorted(path.name for path in (tmp_path / "tables").iterdir()) == [f"table_bank{b}.memh" for b in range(8)]
