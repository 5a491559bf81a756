import hashlib
import os
import subprocess
import sys

# manifest.py OUTPUT TARGET FILE... [TARGET FILE...]: a target is a word
# without a slash, and the files after it are those it builds
output = sys.argv[1]
rows = []
target = None
for word in sys.argv[2:]:
    if "/" not in word:
        target = word
        continue
    if target is None:
        sys.exit(f"manifest: {word} has no make target before it")
    digest = hashlib.sha256()
    with open(word, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append((os.path.basename(word), os.path.getsize(word), digest.hexdigest(), target))
if not rows:
    sys.exit("manifest: no files")

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
if changes.strip():
    commit += "-dirty"

with open(output, "w") as file:
    file.write("file,bytes,sha256,target,commit\n")
    for name, size, digest, target in rows:
        file.write(f"{name},{size},{digest},{target},{commit}\n")
print(f"manifest: {len(rows)} files in {output} at {commit}")
