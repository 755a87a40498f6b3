# Cluster top build
