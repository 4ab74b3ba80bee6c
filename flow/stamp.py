import hashlib
import sys
from pathlib import Path

stamp = Path(sys.argv[1])
separator = sys.argv.index("--")
digest = hashlib.sha256()
for setting in sys.argv[2:separator]:
    digest.update(setting.encode() + b"\0")
for name in sys.argv[separator + 1:]:
    path = Path(name)
    digest.update(name.encode() + b"\0")
    digest.update(path.read_bytes() if path.exists() else b"missing")
if not stamp.exists() or stamp.read_text().strip() != digest.hexdigest():
    stamp.write_text(digest.hexdigest() + "\n")
