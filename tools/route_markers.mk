# ----------------------------------------------------------------------------
# route_markers.mk : report hashes from laypnr's stage logs
# ----------------------------------------------------------------------------

# laypnr logs each file that it writes as "wrote FILE sha256=HASH
# generated-by: ...", with FILE as the script named it. The router's marker
# report is held to the last such line, since the report is an empty file
# when no marker is left.
# $(call written_sha256,LOG,FILE): the hash, or nothing if the log has none
written_sha256 = $$(sed -n 's|^wrote $(2) sha256=\([0-9a-f]*\) .*|\1|p' $(1) 2>/dev/null | tail -n 1)
