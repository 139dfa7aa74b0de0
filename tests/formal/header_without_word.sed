# =============================================================================
# header_without_word.sed : host header decoded without an offered word
# =============================================================================
s/assign header_accept = word_valid & loader_open/assign header_accept = loader_open/
