s/| xargs -0 sha256sum || exit 2/| xargs -0 ls || exit 2/
