pending:21
